Run 19: make signoff of 471103a, stopped in the ECO and lost before its verdict
===============================================================================

Run 19 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
471103a with an empty build folder and an empty home folder: the first whole
run of the DMRS generator that registers n_id alone, and of synthesis without
``-keepdc`` (``doc/implementation.rst``, section Synthesis). It ran on the
same thread counts as run 18 (placement and tree 4, detailed routing 12, ECO
8). It decided two things: the floorplan is filled to 54.69% and meets the
utilisation target, and the ECO's setup repair must not remove buffers.

.. list-table:: Stages (UTC, 21 December)
   :header-rows: 1

   * - stage
     - ended
     - figure read from the stage's log
   * - synthesis, floorplan, grid
     - 08:27
     - 11,042 flops; floorplan 54.69% with taps
   * - placement (timing-driven)
     - 08:55
     - +18.4 ps estimated (run 18: +32.7 ps)
   * - cloning
     - 08:58
     - +5.9 ps (run 18: +9.5 ps)
   * - clock tree
     - 09:14
     - 666 leaves, 35 split at macros and 9 by span; 245 branch and 989
       leaf delay buffers; 2,455 hold buffers (run 18: 5,184)
   * - global route with repair
     - 09:35
     - setup -143.7 ps before the repair, +8.7 after it, +8.6 after
       legalisation (1,624.8 um moved, at most 21.8 um); run 18: -13.7 ps
   * - detailed route
     - 10:39
     - 29,061 violations to 0 in 7 iterations, 545,652 um

The ECO stopped
---------------

The ECO read the extracted routed database at -27.2 ps of setup at SS
(18 endpoints, -198.7 ps in all, worst path from
``u_front_end/u_interp_datapath.estimate0[6]`` to ``estimate0[2]``) and
-6.5 ps of hold. Its setup repair started with a buffer removal on the
fanout of ``estimate0[6]`` and stopped::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_front_end/u_interp_datapath.estimate0\[6\]$_DFFE_PP_/QN' ... found
   route to 1 pins, expected 3.

Removing a buffer, like adding one, needs the global routes of the nets,
which a routed database lacks. The repair already skipped buffering; f93c091
makes it skip buffer removal too, so that it repairs by sizing and threshold
swaps alone.

The run went on from the ECO
----------------------------

The checkout was moved to f93c091, which changes ``flow/eco.tcl`` alone, and
``make signoff SIGNOFF_FLAGS=--record`` was started again in the same build
folder at 11:24. Every stage before the ECO kept its inputs and was not run
again. The ECO then gave::

   before: worst slack max -27.2, worst slack min -6.5
   setup repair: 15 resizes, worst slack max 3.26
   hold repair: 12 buffers
   cells added 32, resized 4, threshold swapped 10
   after: worst slack max 3.5, worst slack min 3.0
   ECO route: 1,302 markers to 0, 545,717 um

The final database was written at 12:02, the GDS at 12:06 and the hand-off
views at 12:23. From the views (SS and FF, propagated clocks, SPEF):

- lane slack by stage at SS: every stage positive, stage 4 lowest at
  +3.5 ps, stage 1 at +7.9 ps; at FF the worst hold of a stage +8.5 ps
  (stage 2);
- mean register arrival at SS: clk 492.7 ps from an ideal edge, 507.0 ps
  with the ports' driving cell; aclk 526.0 and 532.6 ps; at FF clk 307.4
  and 314.1 ps, aclk 306.6 and 309.6 ps;
- hold of the clk to aclk registers: +34.2 ps at SS and +7.4 ps at FF from
  an ideal edge, +39.3 and +10.0 ps with the driving cell (run 18 at FF
  from an ideal edge: -0.5 ps);
- clone record: 840 operand registers, 51 cloned with 64 copies, at most
  24 loads on a final driver; ``order_r11[13]`` had the most loads (73) and
  four drivers of 19, 18, 18 and 18.

What was not run
----------------

The sign-off command had started on the run's flow folder at about 12:26,
and the release run and ``make top-check`` beside it, when the machine was
replaced. Every result of the run was lost with it: the run gave no verdict,
and ``runs/signoff.csv`` was not written. Of the own checks, only the
utilisation check had been run, by hand on the final database, and it
passed at 54.69% at the floorplan and 56.89% routed. Its stages ran from two
commits, and it is not the single run from a clean checkout that
sign-off asks for. The layout picture ``runs/route_run19.png`` was taken
from its ``final.png`` before the machine was replaced. Run 20 repeats the
whole flow from a clean checkout of 53673a4, which holds f93c091.
