Routing the ECO on run 13's database
====================================

The ECO stage (``flow/eco.tcl``) repairs the last setup and hold misses on
the routed, extracted database and routes the changed nets again. Its first
trial on run 13 (``runs/route_run13.rst``) was stopped at 1,107,799 markers in
iteration 0. These trials ran on a copy of run 13's routed database on four
threads, with the script as committed in 224c9c4.

Cause
-----

The stage extracted the routed wires in the same session that later ran
``detailed_route``. ``extract_parasitics`` writes every wire of the block
anew, and it drops the router's patch shapes. The DEF of the routed database,
written before and after extraction in one session, shows it:

.. list-table::
   :header-rows: 1

   * - NETS section
     - before extraction
     - after extraction
   * - size
     - 104 MB
     - 52 MB
   * - ``RECT`` patch shapes
     - 156,219
     - 0
   * - vias
     - 970,317
     - 970,317

The router then finds markers on every net that it is meant to keep. With
two changed cells and no extraction in the session, the same route gave one
marker after iteration 0 and none after iteration 1 (2,554 s in all). The
extraction now runs in a child ``openroad`` session, which writes the SPEF
that the repair reads.

Track assignment also took every net that carried guides, wired or not
(396,121 vertical and 283,512 horizontal wires in the first trial). Guides
are now kept only on the nets that lose their wires. Unchanged cells are
locked around legalisation, threshold swaps keep their wires (the L, R and
SL cells of one function share footprint and pins), and the snapshot of each
cell records the net on each pin, so that pin swaps are caught.

Result
------

The repair gave the same estimate as before: setup from -154.5 ps to
+0.5 ps by 28 resizes (9 larger, 19 threshold swaps) and 9 pin swaps, hold at
FF from -49.5 ps to -21.5 ps. ``RSZ-0032`` reports 6 hold buffers, but the
database then held 193 new buffers. Legalisation moved 201 cells
(266 um in all, at most 11.3 um), 420 cells had changed and 662 nets lost
their wires.

.. list-table:: Markers after each iteration of the ECO's detailed route
   :header-rows: 1

   * - trial
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 9
   * - extraction in the session (224c9c4's parent)
     - stopped at 30% with 1,107,799
     -
     -
     -
     -
     -
     -
   * - extraction apart (224c9c4)
     - 944
     - 31
     - 28
     - 12
     - 12
     - 10
     - 10, stopped in iteration 11
   * - also rerouting the 256 kept nets whose M1 or M2 wires cross a new or moved cell
     - 1,712
     - killed in iteration 1
     -
     -
     -
     -
     -

Pin access takes about 18 minutes on four threads for any edit, since it is
computed for every instance, and iterations 0 and 1 scan the whole die. The
ten markers left are shorts on M2. The router writes its report only at the
end, so their nets were not named.

The next trial also took off the wires of kept nets whose M1 or M2 shapes
cross a new or moved cell, or come within a site of it, since the shorts lie
on the layers of the cells' pins. It found 256 such nets (918 rerouted in
all) and asks the router for a report after every iteration. Iteration 0 left
1,712 markers (shorts: 260 on M2, 248 on M3, 86 on M6; 210 end-of-line
keep-outs on M2). The run was then killed by the kernel for lack of memory
(17.2 GB resident) while two sign-off runs shared the machine, so its
convergence is not known. The stage stays out of the default flow
(``FINISH_FROM = route``), and no timing after the ECO was measured.

Run 15's database
-----------------

The stage of e12fc84 was run unchanged on run 15's routed database (see
Balanced clock leaves and SRAM clock buffers), on four threads and in a
build folder of its own. It converged. The repair took the estimate from -60.7 ps to
+0.2 ps of setup slack with 21 resizes (5 larger, 16 threshold swaps) and
4 pin swaps, and hold from -13.0 ps to +0.2 ps. ``RSZ-0032`` again reported
one hold buffer where the database gained 32 (``BUFx2_ASAP7_75t_R``), and
17 cells ended with another master. Legalisation moved 37 cells (61.9 um in
all, at most 21.5 um). 86 cells had changed, and 230 nets were routed again,
86 of them kept nets that crossed a new or moved cell.

.. list-table:: Markers after each iteration of the ECO's detailed route on run 15
   :header-rows: 1

   * - stage
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - as in e12fc84
     - 817
     - 9
     - 4
     - 0
     -
     -
   * - with margins, router apart
     - 1,113
     - 25
     - 11
     - 5
     - 5
     - 0

Pin access took 17 minutes and iterations 0 and 1 about 18 minutes each,
since they cover the whole die. The other iterations took seconds. After
iteration 1 the markers of the first run were a short on M3
(``u_lane_zone/_07584_`` against ``u_lane_zone/net5093``), cut spacing on
V5 (``u_front_end/_12452_``, ``u_front_end/_03487_``), spacing and
end-of-line keep-outs on M2 (``u_lane_zone/net3801`` against
``u_lane_zone/_30226_``) and a recheck of ``net6954`` on M2 and M3. The
router cleared all of them, the kept nets among them included, so the stall
of run 13 did not come back. The router peaked at 17.1 GB in the session
that also held the timing data. Extracted again, the block then read
-1.1 ps of setup slack and -0.1 ps of hold slack, since the repair had no
margin for the nets that were drawn again.

Changes
~~~~~~~

The repair now keeps a margin of 3 ps for setup and for hold
(``ECO_SETUP_MARGIN_PS``, ``ECO_HOLD_MARGIN_PS``). The shift of slack that
rerouting caused above was 1.3 ps for setup and 0.3 ps for hold. The
router runs in a session of its own that reads the edited database and
holds no timing data, which took its peak from 17.1 GB to 14.1 GB on four
threads (``ECO_THREADS``). If markers remain after the last iteration, the
nets named in them lose their wires, get back their guides and are routed
again with the pin access of the first round, for at most
``ECO_ROUTE_ROUNDS`` rounds. The stage fails if markers are left. Hold
endpoints that the repair leaves get a buffer of their own by
``insert_buffer -load_pins``, with the buffer and its net named, since the
unnamed call crashed in ``dbBlock::makeNewInstName``.

A first try with margins of 5 ps (setup) and 10 ps (hold) was dropped. It
resized 51 cells for setup, and hold repair found 274 endpoints within the
margin, stopped with ``RSZ-0064`` and reported a worst hold slack of
-36.0 ps at a scan input. The unnamed ``insert_buffer`` that followed then
crashed the stage.

.. list-table:: What the repair changed, at margins of 3 ps
   :header-rows: 1

   * - change
     - cells
   * - hold buffers added
     - 62
   * - resized
     - 7
   * - threshold swapped
     - 15
   * - pins swapped
     - 6
   * - on a net that a new buffer split
     - 63

Legalisation moved 69 cells (92.4 um in all, at most 21.5 um), 153 cells
had changed and 380 nets were routed again, 132 of them kept nets that
crossed a new or moved cell. The stage took 69 minutes, of which the
detailed route took 37 and pin access 20. Neither the round loop nor the
hand-placed hold buffers were needed, so neither has run.

About 90 changes are more than an ECO should carry. Two thirds are hold
buffers (``BUFx2_ASAP7_75t_R``), most of which lengthen chains of earlier
hold buffers, and 8 of which end at scan inputs. The hold repair's worst
endpoints were scan inputs of the SRAM read registers and SRAM write-data
inputs, whose misses appear only once the wires are drawn. They belong to
the hold margin of the routing stage.

Sign-off
~~~~~~~~

The finishing stage was run from the ECO's database, and the timing checks
of sign-off on its result. Before the ECO the figures are those of run 15.

.. list-table:: Sign-off timing before and after the ECO
   :header-rows: 1

   * - figure
     - run 15, routed
     - run 15 with the ECO
   * - setup at SS
     - -60.7 ps, 17 endpoints
     - -1.9 ps, 1 endpoint
   * - setup at TT and FF
     - +113.3 and +158.7 ps
     - +112.8 and +158.5 ps
   * - hold at SS and FF
     - -13.0 and -8.9 ps
     - +6.6 and +2.5 ps
   * - pins over the slew limit at SS, TT and FF
     - 161, 17 and 16
     - 167, 17 and 16
   * - worst slew at SS
     - 449.5 ps
     - 452.2 ps
   * - clock-pin slew at TT
     - 97.5 ps, 22 pins
     - 97.5 ps, 22 pins

The one setup miss is the path from ``scan_in[4]`` to the scan input of
``u_front_end/u_dmrs_estimator.u_generator.identity_odd[13]`` in the
functional mode, through twelve hold buffers of the earlier stages::

   fail setup/func/SS: -0.001852 ns (at least 0), scan_in[4] to
   u_front_end/u_dmrs_estimator.u_generator.identity_odd[13]$_DFFE_PP_/SI;
   1 of 23122 endpoints miss

The flow's own timing of the same database reads +1.8 ps of setup slack
at worst and +2.5 ps of hold slack, so it times this input port path at
least 3.7 ps more kindly than sign-off. The cause of that difference was
not checked. The ECO does not repair slews, and the worst slews stay at
the clk root buffer's input and in the front end. The corners, parasitics,
sdc, constrained and exceptions checks pass. The layout checks (routing,
antenna, drc, lvs) and the GDS were not run on the ECO's database, so the
router's clean report is the only evidence for its wires so far.

Run 16's database
-----------------

The stage as committed in 978332c ran on run 16's routed database (the
clock trunk of ``runs/clock_trunk_run16.rst``), on four threads. Sign-off
had read -1.7 ps of setup at SS (two lane stage 4 endpoints) and -4.2 ps of
hold at FF (three endpoints from ``clk`` to ``aclk``) on that database. The
repair found 5 setup and 23 hold endpoints within its margins, resized 2
cells, added 27 hold buffers, one of them by hand after ``RSZ-0064``, and
legalisation moved new cells by 14.5 um in all (at most 8.3 um). 55 cells
had changed and 407 nets were routed again, 48 of them kept nets crossing a
new cell. The router left 619, 25, 8 and 0 markers after iterations 0 to 3.
The flow's own timing of the finished database read +4.4 ps of setup and
+2.9 ps of hold slack.

The finishing stage then read the ECO's database, and the sign-off command
was run on it for its timing checks alone
(``--only slack,clocks,electrical``)::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row gimhaero_mld:slack: remove the row
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 94.739 ps (at most 60), u_front_end/channel_rdata0[102]$_DFFE_PP_/CLK;
           20 of 10977 pins over
   figures: period_ns=0.94118 setup_slack_ns=0.004419 hold_slack_ns=0.00321

.. list-table:: Sign-off timing of run 16 before and after the ECO
   :header-rows: 1

   * - figure
     - run 16, routed
     - run 16 with the ECO
   * - setup at SS, TT and FF
     - -1.7, +108.7 and +157.4 ps
     - +4.4, +110.3 and +158.7 ps
   * - hold at SS, TT and FF
     - +2.9, +0.8 and -4.2 ps
     - +8.1, +5.3 and +3.2 ps
   * - pins over the slew limit
     - 0
     - 0
   * - clock-pin slew at TT
     - 94.7 ps, 20 pins
     - 94.7 ps, 20 pins

Every setup and hold item passes, and the slack check failed only on its
pending row, which is removed. The other checks (drc, lvs, routing, ir,
gatesim, equiv and the rest) and the GDS were not run on the ECO's
database, so for its wires the router's report of 0 markers is the only
evidence so far.
