Hand-off views of run 22
========================

``make signoff`` of run 22 wrote the views with ``make handoff`` from the
final database of 57becc0, and ``make top-check`` then read them at both
corners with the scripts and settings of the same commit. The integration
chapter takes its figures from these files.

Lane slack by stage
-------------------

``build/flow/views/gimhaero_mld_slow.lane_slack.csv``, written by
``scripts/lane_slack.tcl`` (SS, propagated clocks, SPEF)::

   stage,cycle,endpoints,worst_setup_ps,setup_tns_ps,worst_hold_ps,hold_tns_ps,from_sram
   0,t-2,290,343.5,0.0,65.8,0.0,
   1,t-1,798,6.4,0.0,50.9,0.0,
   2,t,987,253.6,0.0,27.2,0.0,
   3,t+1,584,21.2,0.0,48.4,0.0,
   4,t+2,503,3.3,0.0,49.4,0.0,
   5,t+3,255,50.2,0.0,41.1,0.0,
   6,t+4,623,52.5,0.0,42.7,0.0,
   7,t+5,107,52.7,0.0,51.8,0.0,
   8,t+6,163,35.3,0.0,39.5,0.0,
   9,t+7,368,26.4,0.0,68.7,0.0,

At FF (``gimhaero_mld_fast.lane_slack.csv``) the worst setup slack of a stage
is +351.6 ps (stage 1) and the worst hold slack +6.8 ps (stage 2). Stage 4,
the threshold comparisons, is the lowest at SS (+3.3 ps), as in run 21
(+3.8 ps).

Clone record
------------

``build/flow/views/gimhaero_mld.clones.csv``, written by
``scripts/clone_record.py``, lists 840 operand registers, 51 of them cloned
with 64 copies in all. No driver has more than 24 loads in the final
database. The three registers with the most loads before cloning::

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
   clk,none,494.5,166.6,34.4
   aclk,none,525.4,121.7,122.9
   clk,sdc,508.9,156.0,39.5
   aclk,sdc,532.0,126.8,112.3
   # fast corner
   clk,none,308.4,421.2,7.4
   aclk,none,306.3,473.3,26.3
   clk,sdc,315.1,416.4,9.9
   aclk,sdc,309.3,475.9,21.5

Every crossing closes both with an ideal edge and with the constraints'
drive at the clock ports; in run 18 the hold from ``clk`` to ``aclk`` at FF
was -0.5 ps with an ideal edge. The Liberty views give ``clk`` a clock tree
path of 459.2 ps (minimum) and 536.5 ps (maximum) for a rising edge at SS,
279.0 and 340.8 ps at FF (run 21: 452.0 and 558.6, 282.0 and 351.9 ps);
the ECO's clock leaf balance narrowed the spread.

Top check
---------

``make top-check`` (``flow/top_check.tcl``) at SS::

   top check at SS: 273 ports of each of two blocks, mean register arrival clk 494.5 ps, aclk 525.4 ps
                      |      ideal clocks |      balanced top |             block |        difference
     interface dir    |    setup     hold |    setup     hold |    setup     hold |    setup     hold
     element   input  |    163.1    152.8 |    127.9    110.8 |     45.0     46.9 |    +88.3    +71.4
     element   output |    177.7    350.9 |    135.7    315.7 |    137.8    228.2 |     -2.1    +87.5
     register  output |    722.7    131.1 |    714.1    123.1 |    710.0     96.2 |    -10.8   +234.1
     llr       output |    139.2    143.3 |     97.1    108.0 |    101.3     81.1 |    -15.1   +120.9
     llr       input  |    131.6    180.7 |     96.4    138.7 |     13.2     71.5 |    +83.2    +67.2
     register  input  |    575.0    124.4 |    567.1    115.8 |    478.9     53.3 |    +88.2    +65.4
   pins: 310 signal pins in the LEF (west 144, south 67, north 99), 310 at the floorplan
   pins: 0 mismatches
   top check at SS: PASS

and at FF::

     element   input  |    307.2     84.6 |    277.8     52.2 |    228.9     12.7 |    +48.9    +46.9
     element   output |    324.5    204.4 |    292.1    175.0 |    293.5    131.1 |     -1.4    +43.9
     register  output |    913.1     63.4 |    908.2     59.1 |    906.4     45.5 |     -4.5   +132.0
     llr       output |    258.8     84.0 |    226.4     54.6 |    226.8     40.8 |     -8.0    +93.7
     llr       input  |    248.2    101.6 |    218.8     69.2 |    168.7     25.5 |    +50.1    +43.7
     register  input  |    818.9     54.5 |    814.5     49.6 |    765.4     14.5 |    +49.1    +36.9
   top check at FF: PASS

The block's own figures (``scripts/port_timing.tcl``, SPEF, one corner a
session) are the lower ones throughout: at SS the views read the inputs up
to 88 ps better for setup, the outputs up to 15 ps worse for setup, and
every port up to 234 ps better for hold. The lowest block figure is the
``llr_ready`` input at SS, +13.2 ps of setup. The LEF's obstructions cover
M1 to M9 from the west edge to 412.614 um.
