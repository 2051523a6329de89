Hand-off views of run 21
========================

``make signoff`` of run 21 wrote the views with ``make handoff`` from the
final database of 42f0abe, and ``make top-check`` then read them at both
corners with the scripts and settings of the same commit. The integration
chapter takes its figures from these files.

Lane slack by stage
-------------------

``build/flow/views/gimhaero_mld_slow.lane_slack.csv``, written by
``scripts/lane_slack.tcl`` (SS, propagated clocks, SPEF)::

   stage,cycle,endpoints,worst_setup_ps,setup_tns_ps,worst_hold_ps,hold_tns_ps,from_sram
   0,t-2,290,348.7,0.0,65.9,0.0,
   1,t-1,798,9.6,0.0,53.3,0.0,
   2,t,987,255.3,0.0,29.8,0.0,
   3,t+1,584,22.3,0.0,49.6,0.0,
   4,t+2,503,3.8,0.0,49.3,0.0,
   5,t+3,255,49.8,0.0,41.2,0.0,
   6,t+4,623,52.1,0.0,44.0,0.0,
   7,t+5,107,55.4,0.0,52.6,0.0,
   8,t+6,163,33.9,0.0,38.5,0.0,
   9,t+7,368,26.8,0.0,68.7,0.0,

At FF (``gimhaero_mld_fast.lane_slack.csv``) the worst setup slack of a stage
is +331.8 ps (stage 1) and the worst hold slack +8.6 ps (stage 2). Stage 4,
the threshold comparisons, is the lowest at SS (+3.8 ps); in run 18 it was
stage 1 (+8.3 ps).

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
   clk,none,491.7,173.7,35.3
   aclk,none,526.5,121.7,130.2
   clk,sdc,506.0,163.1,40.4
   aclk,sdc,533.1,126.8,119.6
   # fast corner
   clk,none,305.7,427.7,7.1
   aclk,none,306.9,466.5,36.9
   clk,sdc,312.4,422.9,9.7
   aclk,sdc,309.9,469.1,32.1

Every crossing closes both with an ideal edge and with the constraints'
drive at the clock ports; in run 18 the hold from ``clk`` to ``aclk`` at FF
was -0.5 ps with an ideal edge. The Liberty views give ``clk`` a clock tree
path of 452.0 ps (minimum) and 558.6 ps (maximum) for a rising edge at SS,
282.0 and 351.9 ps at FF.

Top check
---------

``make top-check`` (``flow/top_check.tcl``) at SS::

   top check at SS: 273 ports of each of two blocks, mean register arrival clk 491.7 ps, aclk 526.5 ps
                      |      ideal clocks |      balanced top |             block |        difference
     interface dir    |    setup     hold |    setup     hold |    setup     hold |    setup     hold
     element   input  |    156.1    183.6 |    116.5    116.7 |     36.8     56.4 |    +85.9    +69.3
     element   output |    221.7    336.1 |    154.8    296.5 |    156.2    222.3 |     -1.4    +74.2
     register  output |    717.0    131.6 |    708.5    123.9 |    704.1     96.7 |    -10.6   +238.3
     llr       output |    171.9    148.0 |    105.0    108.3 |    107.4     79.6 |    -13.4   +117.5
     llr       input  |    133.6    206.0 |     93.9    139.1 |     12.8     74.2 |    +81.1    +64.9
     register  input  |    574.4    123.9 |    566.7    115.3 |    478.5     51.8 |    +88.2    +65.3
   pins: 310 signal pins in the LEF (west 144, south 67, north 99), 310 at the floorplan
   pins: 0 mismatches
   top check at SS: PASS

and at FF::

     element   input  |    298.4     96.7 |    274.7     50.5 |    227.5     11.7 |    +47.2    +42.2
     element   output |    346.8    190.2 |    300.6    166.5 |    301.8    128.4 |     -1.2    +38.1
     register  output |    909.8     63.9 |    905.0     59.7 |    903.0     46.1 |     -4.5   +135.0
     llr       output |    278.5     78.3 |    232.3     54.6 |    232.3     40.2 |     -7.3    +89.5
     llr       input  |    234.3    114.3 |    210.5     68.2 |    162.9     26.8 |    +47.6    +41.4
     register  input  |    817.5     54.0 |    813.3     49.2 |    764.1     13.9 |    +49.2    +37.0
   top check at FF: PASS

The block's own figures (``scripts/port_timing.tcl``, SPEF, one corner a
session) are the lower ones throughout: at SS the views read the inputs up
to 88 ps better for setup, the outputs up to 13 ps worse for setup, and
every port up to 238 ps better for hold. The lowest block figure is the
``llr_ready`` input at SS, +12.8 ps of setup. The LEF's obstructions cover
M1 to M9 from the west edge to 412.614 um.
