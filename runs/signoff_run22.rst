Run 22: make signoff from a clean checkout of 57becc0
=====================================================

Run 22 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
57becc0 with an empty build folder, started at 20:00 on 21 December and run
once, without a stop. 57becc0 holds run 21's design and flow with the ECO's
router rounds of fb3087c and the ECO's clock leaf balance on the extracted
wires (``runs/clock_skew_run21.rst``). The flow ran placement and the clock
tree on 4 threads, detailed routing on 12, the ECO on 8 and the sign-off
command with ``-j 8``, as in run 21.

.. list-table:: Stages (UTC, 21 December)
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage's log
   * - synthesis, floorplan, grid
     - 20:05
     - 11,042 scan flops; 54.69% at the floorplan (own check)
   * - placement (timing-driven), cloning
     - 20:30
     - +18.4 ps, then +5.9 ps estimated
   * - clock tree
     - 20:44
     - 666 leaves, 35 split at macros and 9 by span; 245 branch and 989
       leaf delay buffers; 2,455 hold buffers; +5.6 / +1.7 ps, the same
       figures as runs 20 and 21
   * - global route with repair
     - 21:03
     - setup -153.5 ps before the repair, +7.4 after it, +6.4 after
       legalisation with 88,330 cells locked (1,829.6 um moved, at most
       21.8 um); hold +2.0 ps; the same figures as run 20
   * - detailed route
     - 21:47
     - 29,013 violations to 0 in 9 iterations, 549,759 um
   * - ECO
     - 22:29
     - before: -19.5 / -3.9 ps (setup TNS -155.6 ps), clk register skew
       100.2 ps; after: +3.0 / +1.7 ps, skew 60.0 ps
   * - finish, GDS, hand-off views
     - 22:48
     -
   * - sign-off command
     - 23:29
     - SIGNOFF PASS, 28 checks
   * - own checks
     - 23:40
     - every own check passes

The ECO
-------

The ECO's clock step read the extracted arrivals and changed 33 buffers::

   clk leaves: 653, registers at 506.9 to 607.2 ps, skew 100.2 ps
   clk window 519.3 to 579.3 ps: 33 buffers to change on 33 leaves, 0 leaves left outside
   clk leaf delay buffers removed: 17, added: 16

It removed 17 leaf delay buffers: the 13 that the trial removed on run 21's
database (``runs/clock_skew_run21.rst``) and ``clock_delay903``, ``921``,
``924`` and ``939``. It put one buffer ahead of each of 16 leaves
between 506.9 and 520.7 ps (two of ``clock_tap1``, three of the DMRS
estimator's tree, eleven behind leaf delay chains). The setup repair then
resized 17 cells (3 up, 14 threshold swaps), the hold repair added 15 hold
buffers, and none was left for the hand-made hold buffers::

   cells added 31, resized 3, threshold swapped 13, with pins swapped 0, moved 0, on a changed net 537
   kept nets crossing a new or moved cell: 75
   cells changed: 584, nets rerouted: 1398

The router took its first round from 3,471 markers to 0 in six iterations
(549,795 um of wire), and
the ECO read on its own extraction::

   after the ECO:
   worst slack max 3.0
   worst slack min 1.7
   tns max 0.0
   clk registers after the ECO: 519.8 to 579.8 ps, skew 60.0 ps

Sign-off
--------

The sign-off command gave::

   SIGNOFF PASS gimhaero_mld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv`` (``--record``). Its figures, with run 21's:

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 22
   * - setup at SS, TT, FF
     - +3.8, +113.1, +162.9 ps
     - +3.0, +121.9, +168.7 ps
   * - hold at SS, FF
     - +8.6, +3.4 ps
     - +10.7, +1.7 ps
   * - shift setup at SS
     - +4,674.8 ps
     - +4,669.8 ps
   * - clock skew (sign-off's figure)
     - 89.4 ps
     - 57.0 ps
   * - port register skew, clk at SS
     - 24.4 ps
     - 23.8 ps
   * - clock-pin slew at TT
     - 36.1 ps
     - 36.0 ps
   * - worst slew at SS
     - 298.1 ps
     - 299.4 ps
   * - static IR drop, VDD and VSS
     - 2.50%, 1.75%
     - 2.49%, 1.75%
   * - DRC markers in the stock rules
     - 66,983
     - 66,936
   * - wire length
     - 547,950 um
     - 549,796 um
   * - power at TT on the workload, clock trees
     - 80.9, 10.1 mW
     - 81.0, 10.2 mW
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (survivors 108 and 109)

The worst setup path at SS runs from
``u_front_end/u_interp_datapath.estimate0[6]`` to ``estimate0[2]``; the worst
hold path at FF is a scan link into ``u_front_end/cw_bank`` (its ``SI`` pin), at
+1.7 ps.

Own checks
----------

``make own-checks`` (run by ``make signoff``)::

   FLOORPLAN CHECK PASSED
   utilisation: floorplan 54.69%, final 56.91% (standard cells with taps, no fill or decap, and macros over the core)
   SLVT share: 11785 of 89603 standard cells, 13.2% (tap, fill and decap cells left out), limit 32%
   operand fanout: 840 registers and 64 clones, at most 24 loads (...), 0 over the limit of 24
   clock skew at the slow corner, propagated clocks, SPEF, late arrivals at the rising edge
     clk  registers  10867 sinks, arrival  519.8 to  579.8 ps, skew  60.0 ps
          earliest u_front_end/u_dmrs_estimator.u_generator.x1[24]$_SDFFE_PP0P_/CLK, latest u_qr_unit/h_held[69]$_DFF_P_/CLK
     aclk registers    239 sinks, arrival  562.4 to  568.0 ps, skew   5.6 ps
   clock skew (slow, registers of each clock): PASS
   clock skew at the fast corner, ...
     clk  registers  10867 sinks, arrival  309.0 to  365.4 ps, skew  56.4 ps
   clock skew (fast, registers of each clock): PASS
   LAYOUT CHECKS PASSED
   chain  0   720 flops  clk     720 inversions  513 bits compared, 0 wrong, 0 unknown  PASS
   ... (chains 1 to 14 alike, 720 or 721 flops)
   chain 15   239 flops  aclk    239 inversions  994 bits compared, 0 wrong, 0 unknown  PASS
   SCAN SHIFT PASS
   checked cycles 6 to 407, both resets released at edge 8
   RESET X PASS          (final netlist, and again on the synthesized netlist)

``make signoff`` ended with status 0 at 23:40, 3 hours 40 minutes after its
start.

The ECO's report (60.0 ps) and the own check (60.0 ps, after fill and the
finish stage's extraction) agree. The latest register is still
``u_qr_unit/h_held[69]``, now at 579.8 ps.

The hand-off views and ``make top-check`` are in ``runs/handoff_run22.rst``.

Not run or not read: the sign-off command's ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults`` and ``record`` checks do not apply to this
configuration; the drc deck ran on 93 of the die's 462 windows, as the
command chooses.
