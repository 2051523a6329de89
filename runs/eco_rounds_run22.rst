ECO rounds on run 22's routed database
=====================================

The ECO of 78c101d was run on run 22's ``route.odb`` (the database that
release 1.0's ECO started from) in a build folder of its own, on 8 threads,
beside two flow runs in placement. It ran one round of repair and judged
the result in a second round, in 56 minutes.

Round 1 read the routed database as release 1.0's ECO had, since the
tree and the wires are the same::

   setup shift fast: ... hold shift fast: worst -3.9 ps, 3 endpoints below zero
   setup func slow: worst -19.5 ps, 14 endpoints below zero
   hold func fast: worst -3.9 ps, 10 endpoints below zero
   round 1: clk registers at 506.9 to 607.2 ps at SS, skew 100.2 ps; 27 failing endpoints in all

and made release 1.0's changes: 17 leaf delay buffers removed and 16 added,
17 cells resized (3 up, 14 threshold swaps), 8 hold buffers, 1,373 nets
rerouted. The router reached 0 markers in its first pass (549,794 um).
Round 2 then extracted the new database, read the SDC after the SPEF and
found nothing to repair::

   setup shift slow: worst 4674.4 ps, 0 endpoints below zero
   hold shift fast: worst 1.4 ps, 0 endpoints below zero
   setup func slow: worst 3.0 ps, 0 endpoints below zero
   hold func slow: worst 10.7 ps, 0 endpoints below zero
   hold func fast: worst 1.4 ps, 0 endpoints below zero
   round 2: clk registers at 519.9 to 579.9 ps at SS, skew 60.0 ps; 0 failing endpoints in all
   round 2: clean

Sign-off read +3.0 ps of setup at SS and +10.7 and +1.7 ps of hold at SS
and FF on run 22's final database, which holds the same changes. Release
1.0's ECO had read +1.7 ps at FF with the references of the routed tree;
round 2 reads +1.4 ps with those of the changed one. This trial was not
filled, extracted by the finish stage or given to the sign-off command.
