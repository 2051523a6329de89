run,record,RTL,LANES,cells,stage reached,global placement,WNS ps,TNS ns,hold,overflow,DRC,core um2,utilisation %
1,synthesis_lanes,46461cc (QR files before it),3 4 5,73151 79338 89283,synthesis,,,,,,,,
2,floorplan_rows,earlier snapshot,4,107710,detailed placement (failed),timing-driven,,,,,,47123,54
3,timing_driven_placement,earlier snapshot,4,107710,global placement,timing-driven (30 min),,,,,,47123,54
4,clock_periods,earlier snapshot,4,107710,placement,wirelength,-1016.5,-822.4,not run,,,47123,54
5,clock_periods,earlier snapshot,4,107710,placement,wirelength,-614.9,-506.2,not run,,,47123,54
6,scan_chain_end,46461cc,3,73151,placement (check failed),wirelength,-511.5,-327.2,not run,,,39772,54.4
7,place_lanes3,46461cc,3,73151,placement,timing-driven,-238.4,-116.5,not run,,,39772,54.4
8,place_lanes3,46461cc,3,73151,placement and global route,timing-driven,-238.3,-116.8,not run,0,not run,39772,54.4
9,abc_delay_target,after e7f5d99 (edits in progress),3,76969,placement (ABC target 941 ps),wirelength,-410.9,-221.1,not run,,,41603,
9,abc_delay_target,after e7f5d99 (edits in progress),3,76969,placement (CI),wirelength,-200.5,-10.3,not run,,,41631,54.4
10,place_lanes3,after e7f5d99 (edits in progress),3,76969,placement and global route,timing-driven,19.1,0.0,not run,0,not run,41631,54.4
11,place_lanes4,75b677b,4,82274,placement,timing-driven,22.1,0.0,not run,,not run,43112,54.0
12,clone_and_tree; signoff_run12,75b677b (scripts before a5709a1),4,82274,GDS and sign-off run,timing-driven,-106.1,-0.58,-29.5,0,0 (router),43112,56.2
13,route_run13,75b677b (scripts of a5709a1),4,82274,GDS and sign-off subset (slack clocks electrical routing placement); ECO stopped,timing-driven,-154.5,-0.91,-49.5,0,0 (router),43112,57
13 ECO,eco_route,75b677b (scripts of 224c9c4),4,82274,ECO on run 13's routed database; detailed route stopped at 10 markers,timing-driven,+0.5 (estimate),0.0 (estimate),-21.5 (estimate),,10 (router),43112,
14,signoff_run14,75b677b (scripts of 4146f62),4,82274,GDS and whole sign-off (make signoff from a clean checkout),timing-driven,-154.5,-0.91,-49.5,0,0 (router),43112,56.6
15,clock_balance_run15,75b677b (scripts of 5f1ecab),4,82274,GDS and whole sign-off (stages from the clock tree on; run 14's cloning),timing-driven,-60.7,-0.26,-13.0,0,0 (router),43112,56.6
16,clock_trunk_run16,75b677b (scripts of 41799dc from the clock tree on; run 15's cloning),4,82274,GDS and whole sign-off (without the ECO),timing-driven,-1.7,-0.002,-4.2,0,0 (router),43112,56.2
16 ECO,eco_route,75b677b (scripts of 978332c on run 16's routed database),4,82274,ECO and sign-off timing (slack clocks electrical),timing-driven,+4.4,0.0,+3.2,,0 (router),43112,
17,clean_run17,41799dc (make signoff from a clean checkout; scripts of 41799dc),4,84861,GDS and sign-off (the session ended before drc ir and rtl gave a verdict),timing-driven,-13.9,-0.061,-10.2,0,0 (router),43112,57
18,signoff_run18,1e680f9 (make signoff from a clean checkout with the ECO),4,84861,GDS and whole sign-off (27 checks pass; clocks failed only on its stale pending row),timing-driven,+8.3,0.0,+2.5,0,0 (router),43112,57.4
19,eco_stop_run19,471103a (make signoff from a clean checkout; the ECO and later stages from f93c091 in the same build),4,83180,hand-off views (the machine was replaced during the sign-off command; no verdict),timing-driven,+3.5,0.0,+3.0,0,0 (router),43112,56.89
20,eco_route_run20,53673a4 (make signoff from a clean checkout; the ECO again from 42f0abe and fb3087c in the same build),4,83180,ECO (the router stopped on DRT-1231 and then left 261 and 4 markers; no verdict),timing-driven,+6.4 (global route),,+2.0 (global route),0,4 (ECO router),43112,
21,signoff_run21,42f0abe (make signoff from a clean checkout; make started again twice in the same build with nothing changed),4,83172,GDS and whole sign-off (SIGNOFF PASS; own clock skew check fails at 97.5 ps),timing-driven,+3.8,0.0,+3.4,0,0 (router),43112,56.90
21-eco,clock_skew_run21,the ECO of 57becc0 on a copy of the routed database of run 21 (42f0abe),4,83172,ECO (not filled; figures from the ECO's report; clk register skew 62.9 ps),timing-driven,+3.8,0.0,+4.5,0,0 (ECO router),43112,
22,signoff_run22,57becc0 (make signoff from a clean checkout with an empty build folder; one start),4,83172,GDS and whole sign-off (SIGNOFF PASS; every own check passes; clk register skew 60.0 ps),timing-driven,+3.0,0.0,+1.7,0,0 (router),43112,56.91
22-eco2,eco_rounds_run22,the ECO of 78c101d on a copy of the routed database of run 22 (57becc0),4,83172,ECO (not filled; figures from the ECO's round 2; clk register skew 60.0 ps),timing-driven,+3.0,0.0,+1.4,0,0 (ECO router),43112,
23,repeatable_builds,78c101d (make signoff from a clean checkout with an empty build folder; beside run 24),4,83172,global route (stopped: the tree stage's mirroring parted from run 24),timing-driven,,,,,,43112,
24,repeatable_builds,78c101d (make signoff from a clean checkout with an empty build folder; beside run 23),4,83172,global route (stopped: the tree stage's mirroring parted from run 23),timing-driven,,,,,,43112,
25,signoff_run25,09f248a (make signoff from a clean checkout with an empty build folder; beside run 26),4,83172,hand-off views (cut off by a machine shutdown),timing-driven,3.3,,3.1,,0,43112,
26,signoff_run25,09f248a (make signoff from a clean checkout with an empty build folder; beside run 25),4,83172,hand-off views (cut off by a machine shutdown),timing-driven,3.3,,3.1,,0,43112,
27,signoff_run27,09f248a (make signoff with --record from a clean checkout with an empty build folder; beside run 28),4,83172,sign-off (SIGNOFF FAIL: electrical; 24 slew pins over at SS on u_qr_unit/net6042),timing-driven,3.3,,3.1,,0,43112,
28,signoff_run27,09f248a (make signoff from a clean checkout with an empty build folder; beside run 27),4,83172,sign-off (SIGNOFF FAIL: electrical; the same as run 27),timing-driven,3.3,,3.1,,0,43112,
29,signoff_run29,2a325a9 (make signoff with --record from a clean checkout with an empty build folder; beside run 30),4,83172,sign-off (SIGNOFF PASS),timing-driven,3.3,,1.3,,0,43112,
30,signoff_run29,2a325a9 (make signoff from a clean checkout with an empty build folder; beside run 29),4,83172,sign-off (SIGNOFF PASS; record 15 of 15 against release 1.0),timing-driven,3.3,,1.3,,0,43112,
31,tree_trial_run31,8220396 (tree stage with CLOCK_TRUNK=centre on run 29's clone.odb),4,83172,clock tree (trial; not routed),timing-driven,-23.5,-1.2,11.0,,,43112,
32,tree_trials_run32,00d4608 (t10; tree-stage trials t1 to t10 on run 29's clone.odb),4,83172,clock tree and global route (trials; not routed in detail),timing-driven,-115.8,,-19.7,0,,43112,
33,signoff_run34,1eb159f (make signoff with --record from a clean checkout with an empty build folder; stopped by the kernel out of memory in detailed routing; started again in its folder; stopped after the route stage),4,83172,detailed route (route.odb equal to run 34's),timing-driven,,,,0,,43112,
34,signoff_run34,de488f3 (make signoff with --record of 1eb159f from a clean checkout with an empty build folder to the third ECO round; then taken to de488f3 and run again from its routed database),4,83172,sign-off (SIGNOFF PASS),timing-driven,3.3,,3.2,,0,43112,
35,signoff_run35,9374f32 (make signoff with --record from a clean checkout with an empty build folder; release 1.1),4,83172,sign-off (SIGNOFF PASS),timing-driven,3.3,,3.2,,0,43112,56.56
36,signoff_run35,9374f32 (make signoff from a clean checkout with an empty build folder; byte-equal to run 35; its sign-off failed only on record against release 1.0.1's record in the commit and passed when run again with --record in the same folder),4,83172,sign-off (SIGNOFF PASS with --record),timing-driven,3.3,,3.2,,0,43112,56.56
37,signoff_run39,037a0b3 (placement alone in a working build folder; the start bound at the transfer edge),4,84494,placement,timing-driven,-5.1,-0.041,,,,43112,55
38,signoff_run39,release 1.1 RTL with the clone and tree stages of 4fd4b34 (synthesis to the tree stage in a working build folder; copies on their original's scan input first and then stitched behind it),4,83172,clock tree,timing-driven,,,,,,43112,56
39,signoff_run39,4fd4b34 (make signoff with --record from a clean checkout with an empty build folder; release 1.2),4,83689,sign-off (SIGNOFF PASS),timing-driven,5.5,,5.3,,0,43112,56.64
