Runs 27 and 28: two builds of 09f248a side by side, SIGNOFF FAIL on slew
========================================================================

Runs 27 and 28 are ``make signoff`` of 09f248a, each from a clean checkout
with an empty build folder and an empty HOME, started together at 09:41 on
22 December on one machine and run side by side; run 27 passed
``SIGNOFF_FLAGS=--record``. They repeat runs 25 and 26, which a machine
shutdown cut off before sign-off (``runs/signoff_run25.rst``). Run 27 ended
at 11:49 and run 28 at 11:48 (2 h 8 min), both with exit status 2.

Both builds agree
-----------------

Every database of the two runs has the same SHA-256 digest: ``synth.v``,
``floorplan.odb``, ``pdn.odb``, ``place.odb``, ``clone.odb``,
``cts_tree.odb``, ``cts.odb``, ``global_route.odb``, ``route.odb``,
``eco.placed.odb``, ``eco.round1.odb``, ``eco.odb``, ``final.odb``,
``final.v`` and ``final.def``. The GDS files differ; the byte-level cause
(a date in the stream's header is the likely one) was not examined. The
two ``make signoff`` logs differ only in the router's CPU times, elapsed
times and memory figures, and in the sign-off checks' times.

The stage figures equal those of runs 25 and 26 wherever those runs got to
(83,172 cells; -7.6 ps after the route stage's legalisation; 30,717
violations to 0 in 27 iterations; ECO round 1 at -13.8 ps of setup and
-6.8 ps of hold at FF, clk register skew 115.6 ps; round 2 clean at
+3.3 ps setup and +3.1 ps hold at FF, skew 59.5 ps). The digests of runs
25 and 26 were not written down, so databases across the two machines
were not compared.

Verdict
-------

Both runs gave the same verdict::

   FAIL  electrical   7 of 13 items passed
     fail slew/func/SS: 24 pins over; worst u_qr_unit/_14672_/A1 0.3377 ns (at most 0.32), u_qr_unit/_14666_/A1 0.3376 ns (at most 0.32)
     fail slew/func/TT: 24 pins over; worst u_qr_unit/_14672_/A1 0.3368 ns (at most 0.32)
     fail slew/func/FF: 26 pins over; worst u_qr_unit/_14672_/A1 0.3547 ns (at most 0.32)
     (shift mode the same)
   PASS  slack        36 of 36 items passed
   SIGNOFF FAIL gimhaero_mld (not signed off): 26 passed; failed: electrical;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Run 28, without ``--record``, also ran the record check against the
committed ``runs/signoff.csv`` of release 1.0 (15 of 15 passed, 27 checks
passed). Every own check passed in both runs: floorplan; utilisation,
SLVT share and operand fanout; clk register skew 59.5 ps at SS and 58.3 ps
at FF (aclk 3.9 ps at SS); scan shift; four-state reset on the final and
the synthesized netlist.

Cause
-----

All the pins over the limit are loads of one net, ``u_qr_unit/net6042``:
79 loads driven by the placement buffer ``u_qr_unit/place6042``
(``BUFx10``). The flow's own ``final.electrical.rpt`` shows the same pins
(354.7 ps at FF, the worst), so the flow saw the miss and did not stop on
it. The route stage's ``repair_design`` (20% slew margin) works on the
global router's estimate; after detailed routing and extraction the net's
slew is over the limit, and the ECO's rounds check setup and hold only,
not slew or capacitance. Run 22 did not have this miss; it mirrored cells
at the tree stage, which shortened its wires (``runs/repeatable_builds.rst``).

What follows from it: the ECO's round check must read the extracted slew
and capacitance and repair them (``repair_design`` on the extracted
parasitics, then the reroute of the touched nets), and the stage must fail
while a pin is over; the finish stage must fail on any pin over the limit
in its electrical report. Neither change is made in this record.
