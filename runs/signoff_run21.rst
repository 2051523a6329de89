Run 21: make signoff from a clean checkout of 42f0abe
=====================================================

Run 21 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
42f0abe with an empty build folder and an empty home folder, started at
14:46 on 21 December. 42f0abe holds the design of 471103a (the DMRS
generator that registers n_id alone, synthesis without ``-keepdc``), the
ECO's setup repair without buffer removal (f93c091) and the restart of the
ECO's router on a pin without an access point. The flow ran placement and
the clock tree on 4 threads, detailed routing on 12, the ECO on 8 and the
sign-off command with ``-j 8``, as in run 18.

The make process was stopped at about 16:17, while detailed routing ran; the
router was not stopped, ran to its end and wrote ``route.odb`` at 16:34.
``make signoff`` was started again in the same build folder at 16:35 with
the same commit, and every stage up to the routed database was found up to
date. That start gave ``SIGNOFF_FLAGS`` as ``--record --release``, which the
sign-off command refused before it ran any check::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and ``make signoff SIGNOFF_FLAGS=--record`` was started a third time at
17:41, which ran the sign-off command and the own checks on the hand-off
views of the second start. No input of any stage changed between the
starts.

.. list-table:: Stages (UTC, 21 December)
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage's log
   * - synthesis, floorplan, grid
     - 14:51
     - 11,042 flops, 54.69% at the floorplan
   * - placement (timing-driven), cloning
     - 15:16
     - +18.4 ps, then +5.9 ps estimated
   * - clock tree
     - 15:30
     - 666 leaves, 35 split at macros and 9 by span; 245 branch and 989
       leaf delay buffers; 2,455 hold buffers; +5.6 / +1.7 ps
   * - global route with repair
     - 15:47
     - setup -140.7 ps before the repair, +1.8 after it, +1.0 after
       legalisation with 88,331 cells locked (1,668.9 um moved, at most
       21.8 um); hold +5.8 ps
   * - detailed route
     - 16:34
     - 29,347 violations to 0 in 7 iterations, 547,905 um
   * - ECO
     - 17:08
     - before: -19.2 / -3.3 ps (setup TNS -117.8 ps); after: +3.8 / +3.4 ps
   * - finish, GDS, hand-off views
     - 17:38
     -
   * - sign-off command, own checks
     - 18:21 for the command
     -

The ECO
-------

On the extracted routed database with both corners::

   [INFO RSZ-0051] Resized 24 instances: 4 up, 0 up match, 0 down, 20 VT
   [INFO RSZ-0032] Inserted 13 hold buffers.
   hold endpoints mended by hand: 0
   cells added 13, resized 4, threshold swapped 18, with pins swapped 0, moved 0, on a changed net 14
   kept nets crossing a new or moved cell: 32
   cells changed: 49, nets rerouted: 91
   markers: 0
   after the ECO:
   worst slack max 3.8
   worst slack min 3.4

Its router went from 867 violations to 0 in six iterations (547,950 um) and
did not stop on a pin without an access point.

What the sign-off command reported
----------------------------------

``signoff run signoff/gimhaero_mld.toml -D flow=build/flow --out
build/signoff/full -j 8 --record``, 17:41 to 18:21::

   PASS  lock, size, structure, design, bench, placement, crossings, grid,
         coverage, lvs, equiv, electrical, parasitics, slack, corners, macros,
         power, gatesim, rtl, ir, exceptions, constrained, clocks, sdc, drc,
         routing, mutants, goals
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gimhaero_mld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report: setup +3.8 ps at SS, +113.1 at TT, +162.9 at FF;
hold +8.6 ps at SS, +3.4 at FF; shift +4,674.8 ps of setup; port register skew 24.4 ps (clk)
at SS; clock-pin slew 36.1 ps at TT; slew at most 298.1 ps at SS; IR drop
2.50% on VDD and 1.75% on VSS; 0 DRC markers beyond the 18 stock rules;
``rtl``: 11,280 of 11,393 register next states and 1,364 of 1,364 macro
inputs proved, 113 of 35,240 compare points on 64 random runs; mutants 30 of
30 and 18 of 20 (survivors 108 and 109, as in earlier runs); power 80.9 mW
at TT with 10.1 mW in the clock trees; 547,950 um of wire.

Own checks
----------

``make own-checks`` ran on the same build folder from 17:51, beside the
sign-off command, and again inside ``make signoff`` after it::

   FLOORPLAN CHECK PASSED   (54.7%; chains of 720 or 721 and 239, 11042 of 11042 scan flops stitched)
   utilisation: PASS        (floorplan 54.69%, final 56.90%)
   SLVT share: PASS         (13.2%)
   operand fanout: PASS     (at most 24 loads)
   FAIL clk register skew 97.5 ps at the slow corner, limit 80 ps
     clk  registers  10867 sinks, arrival  505.5 to  603.0 ps, skew  97.5 ps
          earliest u_front_end/channel_rdata1[66]$_DFFE_PP_/CLK, latest u_qr_unit/h_held[69]$_DFF_P_/CLK
   clock skew (fast, registers of each clock): PASS   (65.5 ps)
   lane slack: PASS         (stage 4 lowest at +3.8 ps)
   SCAN SHIFT PASS          (16 chains, 1,233 shift cycles, 0 wrong, 0 unknown)
   RESET X PASS             (final and synthesized netlists, cycles 6 to 407)

The clock skew at SS fails. The capture clock of ``u_qr_unit/h_held[69]``
runs through the spine, ``clock_feed1``, eight delay buffers, the QR unit's
input clock gate ``u_qr_unit/u_gate_input.u_icg`` and three buffer levels of
the gated tree to ``clock_delay902``. Run 18 had 60.6 ps with the same tree
construction; what made this subtree later after routing was not found: the
tree's leaf arrivals before and after routing were not compared. The miss is
listed in ``signoff/pending``.

What was not run
----------------

``signoff run --release`` was not run, since the record must be written in a
run of its own first and an open item fails it. ``make top-check`` ran on the
views (``runs/handoff_run21.rst``).
