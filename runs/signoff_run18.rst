Run 18: make signoff from a clean checkout of 1e680f9
=====================================================

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
1e680f9 with an empty build folder and an empty home folder. It is the first
such run with the ECO stage in the default flow, the tie cells repaired at
placement, the clock leaves split at the macros and M8 at a pitch of 10.8 um
(runs/clean_run17.rst, runs/ir_grid_run17.rst). The flow ran placement and
the clock tree on 4 threads, detailed routing on 12, the ECO on 8 and the
sign-off command with ``-j 8``.

.. list-table:: Stages (UTC, 21 December)
   :header-rows: 1

   * - stage
     - start
     - minutes
   * - synthesis, floorplan, grid
     - 01:45
     - 5
   * - placement (timing-driven), cloning
     - 01:50
     - 34
   * - clock tree
     - 02:24
     - 16
   * - global route with repair, detailed route
     - 02:40
     - 72
   * - ECO
     - 03:52
     - 44
   * - finish, GDS, hand-off views
     - 04:36
     - 32
   * - sign-off command and own checks
     - 05:08
     - 62 for the command, then the own checks

Flow
----

Placement gave each of 395 constant loads a tie cell of its own. The clock
tree split 28 of 678 leaves at macros and 8 by span, and needed 282 branch and
828 leaf delay buffers::

   clock leaves: 678, split 28 times at macros and 8 times by span
   branch delay buffers: 282
   clk leaves: 658, mean arrivals 494.3 to 580.4 ps, latest on clknet_2_1__leaf_u_qr_unit\/g_engine_gate\[2\].u_gate_order_a.gated_clk
   round 0: 411 leaves delayed by 539 buffers, 24.3 ps a buffer, mean arrivals 553.7 to 581.4 ps
   round 1: 7 leaves delayed by 7 buffers, 24.5 ps a buffer, mean arrivals 555.5 to 581.4 ps
   clock delay buffers: 828

At global routing the repair reached +10.7 ps of setup, and legalising its
new cells with the others locked (460 um in all, at most 21.3 um) cost
24 ps::

   worst slack max -28.4          (before the repair)
   worst slack max 10.7           (after the repair)
   worst slack min 15.0
   legalising with 90392 cells locked
   worst slack max -13.7          (after legalisation)
   worst slack min 3.1

The worst path after legalisation ran from the ``llr_ready`` port through
its enable tree to the output buffer's registers. Detailed routing ended with
0 violations and 538,307 um of wire. The ECO, on the extracted routed
database with both corners::

   before the ECO:
   worst slack max -8.3
   worst slack min -4.3
   cells added 37, resized 3, threshold swapped 2, with pins swapped 0, moved 0, on a changed net 38
   cells changed: 80, nets rerouted: 202
   markers: 0
   after the ECO:
   worst slack max 2.3
   worst slack min 2.5

Its router converged in the first round.

What the sign-off command reported
----------------------------------

::

   PASS  lock, design, size, structure, bench, coverage, crossings, lvs, grid,
         placement, electrical, parasitics, slack, corners, gatesim, macros,
         equiv, power, exceptions, constrained, sdc, ir, rtl, routing, drc,
         mutants, goals
   FAIL  clocks       16 of 17 items passed, 2761 s
         fail pending/*: nothing fails under the pending row gimhaero_mld:clocks: remove the row
   SIGNOFF FAIL gimhaero_mld (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       13 figures were written to runs/signoff.csv, not compared

Every item of every check passed. The verdict failed only because the pending
row of ``clocks``, written when the clock-pin slew failed in runs 15 and 16,
had nothing left to hold. The row is removed. ``signoff run --only clocks``
on run 18's flow folder with the row removed (fc99741) then gave::

   PASS  clocks       16 of 16 items passed, 1466 s
   SIGNOFF PARTIAL gimhaero_mld (not signed off): 1 passed; not run: lock, design, ...

The whole command was then run again on run 18's flow folder from a
checkout of 502d6e5, whose sign-off configuration differs from 1e680f9's
only by the removed row (``signoff run signoff/gimhaero_mld.toml -D
flow=... -j 6``, 61 minutes, ended 08:30)::

   PASS  clocks       16 of 16 items passed, 2768 s
   PASS  rtl          7 of 7 items passed, 3249 s
   PASS  mutants      2 of 2 items passed, 3643 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... setup_slack_ns=0.008302 hold_slack_ns=0.002515 timed_endpoints=47616 ...
   SIGNOFF PASS gimhaero_mld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 18's database is therefore signed off by the command. The make target
that built it still failed on the project's own utilisation check below, and
it was not a single ``make signoff`` that gave the pass.

.. list-table:: Runs 16 and 18 in sign-off
   :header-rows: 1

   * - figure
     - run 16 (ECO on its database, timing checks)
     - run 18
   * - setup at SS, TT, FF
     - +4.4, +110.3, +158.7 ps
     - +8.3, +110.4, +162.8 ps
   * - hold at SS, FF
     - +8.1, +3.2 ps
     - +16.2, +2.5 ps
   * - clock-pin slew at TT
     - 94.7 ps, 20 pins over 60 ps
     - 49.3 ps, none over
   * - port register skew, clk and aclk at SS
     - 20.3 ps
     - 23.5, 33.9 ps
   * - slew at SS
     - at most 292.8 ps
     - at most 289.4 ps
   * - static IR drop, VDD and VSS
     - 3.10% (run 16 before the ECO)
     - 2.38%, 1.76%
   * - rtl
     - open (old synthesis)
     - pass; 111 of 35,770 compare points on random cycles
   * - clock power at the workload
     - 9.0 mW
     - 10.2 mW
   * - power at the workload, TT
     - 79.4 mW
     - 81.2 mW
   * - wire
     - 523,865 um
     - 538,323 um
   * - DRC markers beyond the stock classes
     - 0
     - 0 (65,801 in the 17 stock classes)

The leaf split and the 1,110 delay buffers (719 in run 16) raised the clock power by
1.2 mW. The worst hold path at FF runs from ``u_front_end/noise_measured[30]``
(``clk``) to ``u_bus_interface/s_axi_rdata[30]`` (``aclk``) at +2.5 ps, and
the worst setup path from the operand stage's order select into lane 0's
``order_r12_im_products``.

Own checks
----------

``make own-checks`` ran after the command. The floorplan check passed (chains
of 734 or 735 flip-flops and 241, all 11,254 scan flops stitched, 55.3%
against 54% within 1.5 points). The layout checks passed SLVT share (14.4%),
operand fanout, clock skew (clk registers 60.6 ps at SS and 49.0 ps at FF,
aclk 41.0 and 24.8 ps) and lane slack (every stage positive at SS and FF,
stage 1 lowest at +8.3 ps), and failed the utilisation::

   utilisation: floorplan 55.31%, final 57.40% (standard cells with taps, no fill or decap, and macros over the core)
   FAIL utilisation: floorplan 55.31%, target 54% +- 1

The outline has been fixed since RTL freeze, where the cells took 54.4%, and
synthesis that keeps every RTL register added 1.0 point. The outline never
grows, so the figure stands as a miss in ``signoff/pending``. The floorplan
check allows 1.5 points for the same figure, and the two checks disagree.

The scan shift simulation of the final netlist (Icarus, 1,247 shift cycles)
found 0 wrong and 0 unknown bits on all 16 chains, and the four-state reset
simulation found no control output unknown from cycle 6 on the final and the
synthesized netlists. ``make signoff`` ended at 06:21, 4 hours 36 minutes
after it started, and failed on the utilisation check.

What was not run
----------------

The release run (``signoff run --release``) was not made. The hand-off views
were read by ``flow/top_check.tcl`` for the integration chapter (both corners
PASS, 310 of 310 LEF pins on the pin plan).
