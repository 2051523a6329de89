Runs 25 and 26: two builds of 09f248a side by side
=================================================

Runs 25 and 26 did not finish. The machine was shut down at about 08:00 on
22 December, while both runs wrote their hand-off views, and their build
folders went with it: neither reached the sign-off command or the own
checks, and neither has a verdict. Runs 27 and 28 repeat them on another
machine from the same commit (``runs/signoff_run27.rst``). The record below
is what was read from runs 25 and 26 before the shutdown.

Runs 25 and 26 are ``make signoff`` of 09f248a, each from a clean checkout
with an empty build folder and an empty HOME, started together at 04:19 on
22 December and run side by side on one machine. Run 25 passed
``SIGNOFF_FLAGS=--record``. Both ran placement and the clock tree on 4
threads, routing on 12 (with the timer on one), the ECO on 8 and the
sign-off command with ``-j 8``. 09f248a is the flow of release 1.0 with
three changes (``runs/repeatable_builds.rst``): the tree stage no longer
mirrors cells, the route stage times on one thread, and the ECO repeats its
repair in rounds on extracted timing until nothing misses.

Stage by stage
--------------

Every database that both runs had written by the time of this record was
compared by its SHA-256 digest, and the figures by the stages' logs.

.. list-table::
   :header-rows: 1

   * - stage
     - figures, equal in runs 25 and 26
     - databases
   * - synthesis, floorplan, grid
     - 83,172 cells, 11,042 scan flops; 54.3% effective utilisation at the
       floorplan
     - ``synth.v``, ``floorplan.odb``, ``pdn.odb`` equal, and equal to
       run 22's
   * - placement (timing-driven), cloning
     - +18.4 ps, then +5.9 ps estimated
     - ``place.odb``, ``clone.odb`` equal, and equal to run 22's
   * - clock tree
     - 653 leaves; 245 branch and 989 leaf delay buffers; 18 ``aclk``
       delay buffers; 2,455 hold buffers; -15.2 / +12.6 ps estimated
     - ``cts_tree.odb``, ``cts.odb`` equal
   * - global route with repair
     - 716,405 um of global wire; -166.9 ps before the repair (TNS
       -4,525.2 ps), +2.7 ps after it, -7.6 ps after legalisation with
       88,317 cells locked (1,710.7 um moved); hold +6.0 ps
     - ``global_route.odb`` equal
   * - detailed route
     - 30,717 violations to 0 in 27 iterations, 560,127 um
     - ``route.odb`` equal
   * - ECO, round 1
     - -13.8 ps of setup (15 endpoints), -6.8 ps of hold at FF (22 in
       func, 1 in shift), clk register skew 115.6 ps; 17 leaf delay
       buffers removed and 12 added, 27 cells resized (8 up, 19
       threshold swaps), 1 hold buffer, 1,051 nets rerouted; router 0
       markers in its first pass, 560,150 um
     - ``eco.placed.odb``, ``eco.round1.odb`` equal; the round's SPEF
       files differ in their ``*DATE`` line only
   * - ECO, round 2
     - nothing below zero: setup +3.3 ps at SS, hold +6.4 and +3.1 ps at
       SS and FF (func), +3.1 ps at FF (shift); clk register skew 59.5 ps
     - ``eco.odb`` equal

Run 22 mirrored 29,546 cells at the end of its tree stage, which took its
estimated setup slack there from -15.2 to +5.6 ps and its HPWL from
461,191.9 to 453,890.7 um. Without the mirroring, runs 25 and 26 reached
global routing with 2.1% more wire (716,405 against 701,748 um) and the
repair there left -7.6 ps after legalisation, where run 22 kept +6.4 ps.

The ECO's second round found nothing to repair, so the stage ended after
one round of repair, 58 minutes after it started in each run::

   setup func slow: worst 3.3 ps, 0 endpoints below zero
   hold func slow: worst 6.4 ps, 0 endpoints below zero
   hold func fast: worst 3.1 ps, 0 endpoints below zero
   round 2: clk registers at 522.4 to 582.0 ps at SS, skew 59.5 ps; 0 failing endpoints in all
   round 2: clean
   ECO done: 1 rounds of repair
