Hand-off views of run 29
========================

``make signoff`` of run 29 wrote the views with ``make handoff`` from the
final database of 2a325a9. Run 30, the second build of the same commit, has a
``final.odb``, ``final.v`` and ``final.def`` of the same SHA-256 digests, and
its views are the same byte for byte but for the date fields of the SPEF and
the GDS, as in ``final.spef`` and ``final.gds`` (``runs/signoff_run29.rst``).
``make top-check`` then read the views of run 30 at both corners with the
scripts and settings of the same commit, so its figures are those of run 29's
database. The integration chapter takes its figures from these files.

Lane slack by stage
-------------------

``build/flow/views/gimhaero_mld_slow.lane_slack.csv``, written by
``scripts/lane_slack.tcl`` (SS, propagated clocks, SPEF)::

   stage,cycle,endpoints,worst_setup_ps,setup_tns_ps,worst_hold_ps,hold_tns_ps,from_sram
   0,t-2,290,355.4,0.0,65.7,0.0,
   1,t-1,798,3.3,0.0,49.3,0.0,
   2,t,987,260.3,0.0,34.2,0.0,
   3,t+1,584,18.2,0.0,47.4,0.0,
   4,t+2,503,5.3,0.0,50.1,0.0,
   5,t+3,255,48.8,0.0,42.1,0.0,
   6,t+4,623,51.1,0.0,45.4,0.0,
   7,t+5,107,53.9,0.0,53.2,0.0,
   8,t+6,163,27.4,0.0,40.2,0.0,
   9,t+7,368,28.9,0.0,68.4,0.0,

At FF (``gimhaero_mld_fast.lane_slack.csv``) the worst setup slack of a stage
is +335.6 ps (stage 1) and the worst hold slack +6.1 ps (stage 2). Stage 1 is
the lowest at SS (+3.3 ps). In run 22 the lowest was stage 4, the threshold
comparisons, at the same +3.3 ps, and stage 1 read +6.4 ps. Stage 4 now reads
+5.3 ps.

Clone record
------------

``build/flow/views/gimhaero_mld.clones.csv``, written by
``scripts/clone_record.py``, lists 840 operand registers, 51 of them cloned
with 64 copies in all, as in run 22. No driver has more than 24 loads in the
final database. The three registers with the most loads before cloning are
those of run 22, with the same loads::

   register,loads_before,drivers,loads_after_cloning,copies,loads_final
   u_lane_zone/operand_stage.order_r11[13]$_DFF_P_,73,4,19/18/18/18,...__clone1 ...__clone2 ...__clone3,19/18/18/18
   u_lane_zone/operand_stage.order_r11[9]$_DFF_P_,62,3,21/20/21,...__clone1 ...__clone2,21/20/21
   u_lane_zone/operand_stage.order_r11[10]$_DFF_P_,60,3,20/20/20,...__clone1 ...__clone2,20/20/20

Clock arrivals
--------------

``gimhaero_mld_slow.arrivals.csv`` and ``gimhaero_mld_fast.arrivals.csv``,
written by ``flow/views.tcl``::

   # slow corner
   clock,port_drive,mean_arrival_ps,setup_slack_to_other_ps,hold_slack_to_other_ps
   clk,none,498.5,159.2,34.0
   aclk,none,526.8,126.0,123.3
   clk,sdc,512.8,148.1,39.6
   aclk,sdc,532.7,131.6,112.2
   # fast corner
   clk,none,310.9,436.8,9.1
   aclk,none,307.1,482.1,26.4
   clk,sdc,317.6,431.8,11.9
   aclk,sdc,309.8,484.9,21.4

Every crossing closes both with an ideal edge and with the constraints' drive
at the clock ports. The smallest slack is the hold from ``clk`` to ``aclk`` at
FF with an ideal edge, +9.1 ps against +7.4 ps in run 22. The constraints'
drive moves the mean ``clk`` arrival by 14.3 ps at SS, against 14.4 ps in
run 22. The Liberty views give ``clk`` a clock tree path of 464.7 ps
(minimum) and 538.3 ps (maximum) for a rising edge at SS, and 282.9 and
346.5 ps at FF, against 459.2 and 536.5 ps, and 279.0 and 340.8 ps, in
run 22. The spread is 73.6 ps at SS and 63.6 ps at FF, against 77.3 and
61.8 ps in run 22.

The views give the ``clk`` pin 2.4852 fF at SS and 2.9422 fF at FF, the
``aclk`` pin 0.7924 and 0.8698 fF, and the ``scan_en`` pin 13.3664 fF at SS.
These equal the total capacitance, pins and wire, of each port's net with the
SPEF, as OpenSTA reports it on the final database with one corner a session.
The ``clk`` port drives one load, ``clock_root``, a ``BUFx12f_ASAP7_75t_L``.

Top check
---------

``make top-check`` (``flow/top_check.tcl``) at SS::

   top check at SS: 273 ports of each of two blocks, mean register arrival clk 498.5 ps, aclk 526.8 ps
                      |      ideal clocks |      balanced top |             block |        difference
     interface dir    |    setup     hold |    setup     hold |    setup     hold |    setup     hold
     element   input  |    170.1    141.6 |    136.3    101.9 |     54.1     37.7 |    +86.6    +71.1
     element   output |    219.8    315.1 |    180.0    281.3 |    184.0    228.3 |     -4.0    +53.0
     register  output |    707.1    132.7 |    699.8    125.1 |    695.1     98.1 |    -10.7   +247.3
     llr       output |    162.1    139.5 |    122.4    105.7 |    127.4     78.4 |    -14.9    +98.5
     llr       input  |    127.7    185.9 |     93.9    146.1 |     10.6     81.3 |    +83.3    +64.8
     register  input  |    575.4    122.0 |    567.8    114.8 |    479.6     51.5 |    +88.2    +65.5
   pins: 310 signal pins in the LEF (west 144, south 67, north 99), 310 at the floorplan
   pins: 0 mismatches
   top check at SS: PASS

and at FF::

     element   input  |    313.9     81.0 |    285.9     45.4 |    238.0      6.9 |    +47.9    +46.3
     element   output |    358.1    184.5 |    322.5    156.5 |    324.8    128.1 |     -2.3    +28.4
     register  output |    898.8     64.4 |    894.2     60.2 |    891.6     46.7 |     -4.5   +143.7
     llr       output |    287.3     80.3 |    251.8     52.3 |    252.8     38.0 |     -7.5    +74.0
     llr       input  |    243.1    108.8 |    215.1     73.2 |    165.6     30.5 |    +49.5    +42.7
     register  input  |    821.1     53.8 |    816.9     49.2 |    767.9     13.9 |    +49.0    +37.0
   top check at FF: PASS

The block's own figures (``scripts/port_timing.tcl``, SPEF, one corner a
session) are the lower ones except for the setup of the outputs. At SS the
views read the inputs up to 88 ps better for setup, the outputs up to 15 ps
worse for setup, and every port up to 247 ps better for hold, against 88, 15
and 234 ps in run 22. The lowest block figure at SS is the ``llr_ready`` input,
+10.6 ps of setup (+13.2 ps in run 22), and at FF the ``elem_data[6]`` input,
+6.9 ps of hold. The LEF's obstructions cover M1 to M9 from the west edge to
412.614 um.

The check was started as ``make top-check THREADS=2``. ``THREADS`` is one of
the settings in the digests of placement, cloning and the clock tree, so these
three stages ran again on two threads before the check. Each wrote a database
of the same SHA-256 digest as before, so routing and the stages after it were
not run again. The check thus read views and a database identical to those of
run 29. The target runs its scripts on two threads (``VIEW_THREADS``) in any
case, and ``THREADS`` need not be given. ``scripts/port_timing.tcl`` and
``flow/top_check.tcl`` were also run on run 29's own views, one corner a
session on two threads, with their outputs outside that build folder. They
wrote the same files as the check of run 30, byte for byte.
