Runs 35 and 36: two builds of 9374f32, release 1.1
===================================================

Runs 35 and 36 are ``make signoff`` of 9374f32, each from a clean checkout
with an empty build folder and an empty HOME, on one machine; run 35 passed
``SIGNOFF_FLAGS=--record``. 9374f32 builds the design of de488f3 (the tree
of 00d4608 with the refactor of be14bfa, the power goal of 1eb159f, and the
ECO's shift-mode hold repair of de488f3); the commits after de488f3 add
records and ``signoff/pending`` only. Run 36 was started 35 minutes after
run 35, so that the two detailed routers, about 18 GB each, did not run
together (run 33 was stopped by the kernel when they did,
``runs/signoff_run34.rst``). Nothing else ran on the machine beside them but
the clock picture (20 s) and, from 03:37, the release verdict on run 35's
folder (``runs/release_1_1.rst``).

.. list-table::
   :header-rows: 1

   * - stage, run 35
     - ended (UTC, 23 December)
   * - start
     - 01:09:58
   * - synthesis
     - 01:12
   * - placement, cloning
     - 01:28, 01:29
   * - clock tree
     - 01:36
   * - global route, detailed route
     - 01:45, 02:05
   * - ECO (two rounds of repair, a third clean)
     - 02:43
   * - finish, GDS, hand-off views
     - 02:51, 02:53, 03:01
   * - sign-off command (24 min)
     - 03:25
   * - own checks, end (exit status 0)
     - 03:31:45

Run 35 took 2 h 22 min. Run 36 started at 01:44:22 and its ``make signoff`` ended
at 04:19:14 (2 h 35 min, much of it beside run 35's ECO and sign-off and the
release verdict) with exit status 2: its sign-off command failed the
``record`` check alone (below), and every own check passed. ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/signoff/record`` was then run in
run 36's folder at 9374f32 from 04:20 to 04:52 (exit status 0): every stage was up to date, so
only the sign-off command and the own checks ran, and both passed.

Both builds agree
-----------------

Every database of the two runs has the same SHA-256 digest: ``synth.v``,
``floorplan.odb``, ``pdn.odb``, ``place.odb``, ``clone.odb``,
``cts_tree.odb``, ``cts.odb``, ``global_route.odb``, ``route.odb``,
``eco.placed.odb``, ``eco.round1.odb``, ``eco.round2.odb``, ``eco.odb``,
``final.odb``, ``final.v`` and ``final.def``, and so have the hand-off
Liberty, LEF, netlist, lane slack, clone and arrival files. The SPEF files
of the ECO and of the finish stage differ in their ``*DATE`` line only. The
GDS files differ in bytes and ``strmcmp`` (KLayout) finds no difference
between them, in ``final.gds`` or in the hand-off GDS. The hand-off SDC
files of both modes hold the same lines, two of which
(``set_timing_derate`` on ``fakeram7_64x256``, early and late) stand in a
different order. The sign-off command's figures in run 35's report and in
run 36's ``--record`` report are equal, but for the wall time of the RTL
simulation, and the ``runs/signoff.csv`` that run 36's ``--record`` wrote
equals run 35's byte for byte.

The databases are also those of run 34: ``synth.v``, ``place.odb``,
``clone.odb``, ``cts_tree.odb``, ``cts.odb``, ``global_route.odb``,
``route.odb``, ``eco.round1.odb``, ``eco.odb``, ``final.odb``, ``final.v``
and ``final.def`` of run 35 have the SHA-256 digests of run 34's, and the
hand-off Liberty, LEF and arrival files are equal byte for byte. Run 34 was
built from 1eb159f up to its routed database and then taken to de488f3
(``runs/signoff_run34.rst``); runs 35 and 36 build the same database from
one commit without a stop. The tables of run 34's record (latency by
branch, the ECO's rounds, hold buffers by class, insertion delay) therefore
hold for runs 35 and 36 and are not repeated here.

The ECO
-------

As in run 34: round 1 read -21.1 ps of setup at SS (10 endpoints) and
-3.2 ps of hold at FF (one endpoint) on its extracted database, clk
registers at 426.9 to 493.1 ps at SS (skew 66.3 ps) and no pin over a
limit; its leaf balancing removed 2 delay buffers and added 13, it
inserted 3 buffers on 4 nets for slew and 15 hold buffers. Round 2
repaired again and round 3 read no miss (``eco.round*.result``:
repaired, repaired, clean).

Sign-off
--------

The sign-off command in run 35's ``make signoff`` (03:01 to 03:25 UTC)
gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 420 s
   PASS  clocks       16 of 16 items passed, 723 s
   PASS  power        4 of 4 items passed, 848 s
   PASS  rtl          7 of 7 items passed, 1197 s
   PASS  ir           2 of 2 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 1338 s
   PASS  mutants      2 of 2 items passed, 1400 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS gimhaero_mld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(excerpt; every one of the 28 checks passed). Its figures, from
``report.json``: power 78.48 mW (clock trees 7.64 mW, SRAMs 47.91 mW),
setup +3.3 ps at SS, +116.2 ps at TT and +165.0 ps at FF, hold +11.6 ps at
SS and +3.2 ps at FF, shift setup +4,683.6 ps at SS, clock skew 59.4 ps,
port register skew 20.8 ps (clk) at SS, clock-pin slew 35.1 ps at TT,
IR drop 2.41% on VDD and 1.71% on VSS, 552,240 um of wire, 0 router
violations, cell area 12,682.4 um2, 47,070 timed endpoints; goals
``bench_element_cycles`` 128 (at most 183), ``die_area_um2`` 44,232 (at most
44,233) and ``power_mw`` 78.482 (at most 79). ``runs/signoff.csv`` is the
record that it wrote.

Run 36's first sign-off command, without ``--record``, gave::

   FAIL  record       14 of 15 items passed, 0 s
   SIGNOFF FAIL gimhaero_mld (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The failing item was ``power_mw 78.482, recorded as 81.067 (within
1.62)``: 9374f32 holds release 1.0.1's ``runs/signoff.csv``, which release
1.1's power leaves by 3.2%. Every other check passed with run 35's figures.
Its second sign-off command, with ``--record`` (04:20 to 04:43), gave::

   SIGNOFF PASS gimhaero_mld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks
----------

Run 35's ``make own-checks``: floorplan check passed (utilisation 54.7% at
the floorplan, 16 chains with 11,042 of 11,042 scan flops stitched);
layout checks passed (utilisation 56.56% final, SLVT 13.3%, operand fanout
at most 24, clk register skew 59.4 ps at SS and 63.8 ps at FF, aclk 4.2 and
3.3 ps, every lane stage positive, stage 4 lowest at +3.3 ps at SS); scan
shift passed (16 chains, 0 wrong or unknown bits); reset X passed on the
final and the synthesized netlist. Run 36's own checks gave the same
lines and passed, in both of its ``make signoff`` runs.

Against the targets of release 1.1
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 29 (release 1.0.1)
     - run 35 (release 1.1)
     - target
   * - clock trees, TT, workload
     - 10.20 mW
     - 7.64 mW
     - at most 8.0 mW: met
   * - block power as sign-off counts it
     - 81.07 mW
     - 78.48 mW
     - at most 79.0 mW (goal): met
   * - clk mean register arrival at SS, ideal edge, extracted
     - 498.5 ps
     - 410.3 ps
     - at most 400 ps: missed by 10.3 ps
   * - clock delay buffers after the ECO, both clocks
     - 1,002 (984 clk, 18 aclk)
     - 878 (864 clk, 14 aclk)
     - at most 150: missed
   * - clk register skew at SS before the ECO, extracted
     - 115.6 ps
     - 66.3 ps
     - at most 80 ps: met
   * - clk register skew at SS and FF, final (``make check-layout``)
     - 59.1, 58.3 ps
     - 59.4, 63.8 ps
     - at most 50 ps: missed
   * - setup slack at SS
     - +3.3 ps
     - +3.3 ps
     - at least +5 ps: missed
   * - hold slack at SS and FF
     - +6.2, +1.3 ps
     - +11.6, +3.2 ps
     - at least +10 and +5 ps: met at SS, missed at FF
   * - hold buffers
     - 5,471
     - 5,050
     - counted by class in ``runs/signoff_run34.rst``

The missed targets are listed in ``signoff/pending`` with their causes.

Pictures
--------

``runs/route_run35.png`` is the finish stage's picture of run 35, and
``runs/clock_tree_run35.png`` the clock structure of its final database
(``scripts/clock_picture.tcl``). Both files are equal byte for byte to run
34's pictures, as the databases are.
