Hand-off views of run 39 (release 1.2)
======================================

``make signoff`` of run 39 wrote the views with ``make handoff`` from the
final database of 4fd4b34. ``make top-check`` then read them at both
corners in the same build folder at 4fd4b34; the stages were up to date and
nothing was built again. The integration chapter takes its figures from
these files.

Lane slack by stage
-------------------

``build/flow/views/gimhaero_mld_slow.lane_slack.csv``, written by
``scripts/lane_slack.tcl`` (SS, propagated clocks, SPEF)::

   stage,cycle,endpoints,worst_setup_ps,setup_tns_ps,worst_hold_ps,hold_tns_ps,from_sram
   0,t-2,290,290.4,0.0,61.2,0.0,
   1,t-1,798,15.1,0.0,53.2,0.0,
   2,t,989,226.7,0.0,38.9,0.0,
   3,t+1,587,9.7,0.0,58.0,0.0,
   4,t+2,503,5.5,0.0,49.1,0.0,
   5,t+3,255,70.7,0.0,45.2,0.0,
   6,t+4,623,79.6,0.0,48.1,0.0,
   7,t+5,107,75.9,0.0,54.2,0.0,
   8,t+6,163,62.6,0.0,52.0,0.0,
   9,t+7,368,26.8,0.0,63.5,0.0,

At FF the worst setup slack of a stage is +368.3 ps (stage 1) and the worst
hold slack +5.3 ps (stage 2). Stage 4 is the lowest at SS (+5.5 ps), as in
run 35 (+3.3 ps).

Clone record
------------

``build/flow/views/gimhaero_mld.clones.csv`` lists 840 operand registers, 58
of them cloned with 69 copies in all (51 and 64 in run 35), every copy
stitched into its chain behind its original. No driver has more than 24
loads in the final database, scan links included. The three registers with
the most loads before cloning::

   register,loads_before,drivers,loads_after_cloning,copies,loads_final
   u_lane_zone/operand_stage.order_r11[9]$_DFF_P_,63,3,21/22/22,...__clone1 ...__clone2,21/22/22
   u_lane_zone/operand_stage.order_r11[10]$_DFF_P_,62,3,21/21/22,...__clone1 ...__clone2,21/21/22
   u_lane_zone/operand_stage.order_r11[13]$_DFF_P_,62,3,21/21/22,...__clone1 ...__clone2,21/21/22

Clock arrivals
--------------

``gimhaero_mld_slow.arrivals.csv`` and ``gimhaero_mld_fast.arrivals.csv``,
written by ``flow/views.tcl``::

   # slow corner
   clock,port_drive,mean_arrival_ps,setup_slack_to_other_ps,hold_slack_to_other_ps
   clk,none,398.6,147.3,70.9
   aclk,none,404.8,97.0,88.7
   clk,sdc,412.9,136.3,76.4
   aclk,sdc,410.9,102.4,77.7
   # fast corner
   clk,none,249.0,468.3,23.8
   aclk,none,236.4,447.8,17.6
   clk,sdc,255.7,463.3,26.6
   aclk,sdc,239.2,450.6,12.6

Every crossing closes with an ideal edge and with the constraints' drive.
The smallest slack is the hold from ``aclk`` to ``clk`` at FF with the
constraints' drive, +12.6 ps. The Liberty views give ``clk`` a clock tree
path of 366.1 ps (minimum) and 436.4 ps (maximum) at SS, and 222.3 and
281.8 ps at FF (379.7, 452.2, 223.3 and 291.3 ps in run 35), and ``aclk``
396.9 and 415.0 ps at SS, 231.8 and 242.9 ps at FF. The ``clk`` pin is
2.5026 fF at SS and 2.9596 fF at FF, ``aclk`` 0.8295 and 0.9069 fF.

Top check
---------

``make top-check`` passes at SS and FF (273 ports of each of two blocks, 0
pin mismatches). The lowest port slack of the block itself is the
``llr_ready`` input, +21.3 ps of setup at SS (+13.1 ps in run 35)::

   top check at SS: 273 ports of each of two blocks, mean register arrival clk 398.6 ps, aclk 404.8 ps
     interface dir    |    setup     hold |    setup     hold |    setup     hold |    setup     hold
     element   input  |    154.8    126.7 |    122.3     88.9 |     52.6     35.0 |    +71.3    +55.8
     element   output |    195.6    354.1 |    157.8    321.6 |    151.6    222.6 |     +6.2    +99.0
     register  output |    730.7    134.0 |    720.5    126.2 |    717.9     99.1 |     -9.7   +242.7
     llr       output |    173.0    146.1 |    135.2    113.5 |    139.6     84.2 |    -13.1    +65.9
     llr       input  |    127.1    144.4 |     94.6    106.6 |     21.3     54.1 |    +73.3    +52.5
     register  input  |    565.7    107.1 |    557.9     96.9 |    482.9     47.6 |    +75.0    +52.6
   top check at FF: PASS, lowest block hold +15.3 ps (element input)

The columns are the worst slack with ideal clocks at the top, with a
balanced top, in the block itself, and the difference of the balanced top
from the block.
