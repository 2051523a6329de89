Runs 29 and 30: two builds of 2a325a9 side by side, SIGNOFF PASS
===============================================================

Runs 29 and 30 are ``make signoff`` of 2a325a9, each from a clean checkout
with an empty build folder and an empty HOME, started together at 14:35 on
22 December on one machine and run side by side; run 29 passed
``SIGNOFF_FLAGS=--record``. 2a325a9 differs from 09f248a (runs 27 and 28,
``runs/signoff_run27.rst``) in the ECO and finish stages only: each ECO
round counts the pins over Liberty's slew and capacitance limits (and
drivers over a fanout limit) on the extracted wires as misses beside the
failing endpoints, repairs them with ``repair_design`` at a margin of 10%
(``ECO_SLEW_MARGIN_PCT``, ``ECO_CAP_MARGIN_PCT``) before the timing repair,
and the finish stage stops, with its reports written and ``final.odb``
taken away, when any pin is over a limit. Both runs ended with exit status
0, run 29 at 17:02 (2 h 27 min) and run 30 at 17:02.

Both builds agree
-----------------

Every database of the two runs has the same SHA-256 digest: ``synth.v``,
``floorplan.odb``, ``pdn.odb``, ``place.odb``, ``clone.odb``,
``cts_tree.odb``, ``cts.odb``, ``global_route.odb``, ``route.odb``,
``eco.placed.odb``, ``eco.round1.odb``, ``eco.odb``,
``final.odb``, ``final.v`` and ``final.def``. The SPEF files of the ECO's
rounds and of the finish stage differ in their ``*DATE`` line only, and the
GDS files in the date and time fields of their library record and of their
204 structure records only (read record by record). The stage figures are those of runs 27 and 28
up to the ECO's first repair: 83,172 cells after synthesis; the tree stage
with a hold repair that reports 2,455 hold buffers (its database holds 4,730
buffers named as hold buffers, ``runs/clock_baseline_run29.rst``); -166.9 ps at the first global route, -7.6 ps of setup
and +6.0 ps of hold after the route stage's repair and legalisation;
30,717 router violations to 0 in 27 iterations, 560,127 um of wire.

The ECO
-------

Round 1 read the extracted database at -13.8 ps of setup at SS (15
endpoints) and -6.8 ps of hold at FF (22 endpoints), clk register skew
115.6 ps, and 26 pins over the slew limit, the loads of
``u_qr_unit/net6042`` that runs 27 and 28 missed (355.3 ps the worst, at
FF). Its ``repair_design`` found 3 nets over the limit with the margin and
inserted 4 buffers on them; the clock leaf balance removed 17 and added 12
leaf delay buffers; the timing repair resized 27 cells and added one hold
buffer. In all 17 cells were added, 8 resized, 18 threshold swapped, and
1,605 nets drawn again (74 of them kept nets crossing a new cell), with 0
router markers after the first pass. Round 2 was clean::

   setup func slow: worst 3.3 ps, 0 endpoints below zero
   hold func fast: worst 1.3 ps, 0 endpoints below zero
   electrical violations: slew 0, capacitance 0, fanout 0
   round 2: clk registers at 522.4 to 581.6 ps at SS, skew 59.1 ps; 0 failing endpoints and electrical violations in all

The finish stage read 0 pins over a limit.

Verdict
-------

Run 29 (with ``--record``)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS gimhaero_mld: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Run 30, without ``--record``, also ran the record check against the
committed ``runs/signoff.csv`` of release 1.0::

   PASS  record       15 of 15 items passed
   SIGNOFF PASS gimhaero_mld: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures of run 29 (run 30 the same): setup +3.3 ps at SS, +118.2 ps at
TT, +165.6 ps at FF; hold +6.2 ps at SS, +1.3 ps at FF; worst slew
280.7 ps at SS and 287.9 ps at FF against 320 ps; clock-pin slew 39.1 ps at
TT; port register skew 22.6 ps (clk) and 1.7 ps (aclk) at SS; static drop
2.72% on VDD and 1.87% on VSS; 0 DRC errors beyond the stock classes
(68,324 stock markers); 560,138 um of wire; 81.07 mW at TT on the workload,
clock trees 10.20 mW; ``rtl`` proved 11,285 of 11,393 register next states
and all 1,364 macro inputs, 0 differences in 64 random runs of 20,000
cycles.

Every own check passed in both runs: floorplan; utilisation 54.69% at the
floorplan and 56.90% routed; SLVT share 13.2%; operand fanout at most 24
(840 registers, 64 clones); clk register skew 59.1 ps at SS and 58.3 ps at
FF (aclk 3.9 and 4.0 ps); lane slack every stage positive (stage 1 lowest
at +3.3 ps at SS); scan shift; four-state reset on the final and the
synthesized netlist.

Noticed
-------

The finish stage's log reads -3.9 ps of hold (``report_worst_slack -min``
over both corners) where the ECO's last round and sign-off read +1.3 ps at
FF. The finish stage reads the constraints before the parasitics, so its
port references come from clock arrivals without the extracted wires; the
ECO reads them in the other order for that reason. The line was not
traced to a path.

The routed layout of run 29 is ``runs/route_run29.png``.
