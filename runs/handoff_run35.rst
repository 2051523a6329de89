Hand-off views of run 35 (release 1.1)
======================================

``make signoff`` of run 35 wrote the views with ``make handoff`` from the
final database of 9374f32. Run 36, the second build of the same commit, has
the same views byte for byte but for the date fields of the SPEF and the
GDS, and for the order of two ``set_timing_derate`` lines in each SDC
(``runs/signoff_run35.rst``). ``make top-check`` then read the views of
run 35 at both corners in its build folder, with the checkout at 9aeef5f,
which differs from 9374f32 in ``runs/signoff.csv`` only; the stages were up
to date and nothing was built again. The integration chapter takes its
figures from these files.

Lane slack by stage
-------------------

``build/flow/views/gimhaero_mld_slow.lane_slack.csv``, written by
``scripts/lane_slack.tcl`` (SS, propagated clocks, SPEF)::

   stage,cycle,endpoints,worst_setup_ps,setup_tns_ps,worst_hold_ps,hold_tns_ps,from_sram
   0,t-2,290,334.2,0.0,60.7,0.0,
   1,t-1,798,10.1,0.0,56.3,0.0,
   2,t,987,248.6,0.0,44.2,0.0,
   3,t+1,584,22.0,0.0,63.0,0.0,
   4,t+2,503,3.3,0.0,47.0,0.0,
   5,t+3,255,52.4,0.0,39.4,0.0,
   6,t+4,623,50.0,0.0,49.1,0.0,
   7,t+5,107,49.8,0.0,50.5,0.0,
   8,t+6,163,38.1,0.0,55.2,0.0,
   9,t+7,368,24.9,0.0,67.5,0.0,

At FF (``gimhaero_mld_fast.lane_slack.csv``) the worst setup slack of a stage
is +346.8 ps (stage 1) and the worst hold slack +7.8 ps (stage 1). Stage 4,
the threshold comparisons, is the lowest at SS (+3.3 ps), as in run 22; in
run 29 stage 1 was the lowest at +3.3 ps and stage 4 read +5.3 ps.

Clone record
------------

``build/flow/views/gimhaero_mld.clones.csv``, written by
``scripts/clone_record.py``, lists 840 operand registers, 51 of them cloned
with 64 copies in all, as in runs 22 and 29. No driver has more than 24
loads in the final database. The three registers with the most loads before
cloning are those of run 29, with the same loads::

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
   clk,none,410.3,76.1,58.5
   aclk,none,423.3,164.4,93.4
   clk,sdc,424.8,64.4,64.8
   aclk,sdc,428.8,170.7,81.7
   # fast corner
   clk,none,256.0,370.2,10.0
   aclk,none,247.3,473.1,30.4
   clk,sdc,262.7,364.9,13.1
   aclk,sdc,249.9,476.2,25.2

Every crossing closes both with an ideal edge and with the constraints' drive
at the clock ports. The smallest slack is the hold from ``clk`` to ``aclk`` at
FF with an ideal edge, +10.0 ps (+9.1 ps in run 29). The constraints' drive
moves the mean ``clk`` arrival by 14.5 ps at SS (14.3 ps in run 29). The
Liberty views give ``clk`` a clock tree path of 379.7 ps (minimum) and
452.2 ps (maximum) for a rising edge at SS, and 223.3 and 291.3 ps at FF,
against 464.7 and 538.3 ps, and 282.9 and 346.5 ps, in run 29. The spread is
72.5 ps at SS and 68.0 ps at FF, against 73.6 and 63.6 ps in run 29.

The views give the ``clk`` pin 2.5318 fF at SS and 2.9888 fF at FF, the
``aclk`` pin 0.7190 and 0.7964 fF, and the ``scan_en`` pin 13.2829 fF at SS.

Top check
---------

``make top-check`` (``flow/top_check.tcl``, one corner a session) read the
LEF and both Liberty views as the modem top would, timed a wrapper with two
instances against the port budgets with the top's registers at the block's
mean register arrival, and compared the worst slack of each interface with
the block's own (``scripts/port_timing.tcl`` on the final database and its
SPEF)::

   top check at SS: 273 ports of each of two blocks, mean register arrival clk 410.3 ps, aclk 423.3 ps
                      |      ideal clocks |      balanced top |             block |        difference
     interface dir    |    setup     hold |    setup     hold |    setup     hold |    setup     hold
     element   input  |    167.8    118.1 |    137.2     76.2 |     63.4     24.4 |    +81.2    +62.7
     element   output |    209.5    321.4 |    167.5    290.8 |    171.5    239.4 |     -4.0    +51.4
     register  output |    717.6    131.1 |    710.6    124.2 |    705.5     97.8 |     -9.8   +236.2
     llr       output |    178.9    141.3 |    137.0    110.8 |    143.3     83.9 |    -15.2    +80.1
     llr       input  |    119.5    144.4 |     88.9    102.5 |     13.1     48.7 |    +75.8    +53.8
     register  input  |    579.5    107.7 |    572.7    100.7 |    496.0     49.3 |    +76.7    +54.3
   pins: 310 signal pins in the LEF (west 144, south 67, north 99), 310 at the floorplan
   pins: 0 mismatches
   top check at SS: PASS

   top check at FF: 273 ports of each of two blocks, mean register arrival clk 256.0 ps, aclk 247.3 ps
     element   input  |    311.2     82.0 |    278.5     46.8 |    237.5     15.0 |    +41.0    +35.5
     element   output |    351.7    195.4 |    316.4    162.7 |    317.5    124.0 |     -1.1    +38.7
     register  output |    911.8     63.6 |    907.9     60.0 |    905.7     46.6 |     -4.2   +132.6
     llr       output |    306.0     86.1 |    270.7     53.4 |    271.8     39.3 |     -6.4    +59.8
     llr       input  |    240.0     91.8 |    207.3     56.5 |    165.0     22.5 |    +42.3    +34.0
     register  input  |    821.6     48.4 |    818.0     44.5 |    775.3     15.3 |    +42.7    +30.6
   top check at FF: PASS

(excerpt; the difference column is that of the port with the largest
magnitude.) Both corners passed, and ``make top-check`` ended with exit
status 0. The lowest port slack of the block is ``llr_ready`` at SS,
+13.1 ps of setup (+10.6 ps in run 29).
