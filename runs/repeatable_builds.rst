Repeatable builds: where two builds of one commit parted
========================================================

A clean rebuild of 943a131, the flow of release 1.0 (57becc0), gave SIGNOFF
FAIL on slack, although run 22 had built the same commit to SIGNOFF PASS::

   fail setup/func/SS: -0.009856 ns (at least 0), llr_ready to u_output_buffer.entry_data[1][22]$_DFFE_PP_/D; 22 of 23380 endpoints miss, by 0.08405 ns in all
   fail hold/func/FF: -0.005981 ns (at least 0), u_front_end/u_grid_memory.wr_word[2]$_DFF_P_/QN to u_front_end/u_grid_memory.g_macro[1].u_sram.u_macro/addr_in[0]; 3 of 23380 endpoints miss, by 0.01524 ns in all

The rebuild agreed with run 22 in every figure through the clock tree and
read -185.3 ps at the first global route, against run 22's -153.5 ps.
Runs 20 and 21 had shown the same split before: the same clock-tree figures,
then +6.4 and +1.0 ps of setup after the repair at global routing.

First point of parting
----------------------

The logs and databases of runs 20, 21 and 22 were compared stage by stage.
Runs 20 (53673a4) and 21 (42f0abe) ran the same synthesis, placement and
tree scripts (the commits differ in the ECO only), and run 22 (57becc0)
the same with the tree's shared procedures moved to ``flow/edit.tcl``.

.. list-table::
   :header-rows: 1

   * - database
     - runs 20, 21, 22
   * - ``synth.v``, ``place.odb``, ``clone.odb``, ``cts_tree.odb``
     - byte-equal in all three
   * - ``cts.odb``
     - three different files

The DEF of each ``cts.odb`` shows where: runs 20 and 21 differ in the
orientation of two cells and nothing else::

   <     - clock_delay471 BUFx8_ASAP7_75t_L + PLACED ( 18468 59400 ) N ;
   >     - clock_delay471 BUFx8_ASAP7_75t_L + PLACED ( 18468 59400 ) FN ;
   <     - clock_delay515 BUFx8_ASAP7_75t_L + PLACED ( 102384 94230 ) FS ;
   >     - clock_delay515 BUFx8_ASAP7_75t_L + PLACED ( 102384 94230 ) S ;

The tree stage's logs agree line for line up to the last command of the
stage, ``optimize_mirroring``, which read the same HPWL before and mirrored
a different number of cells in each run::

   run 20: [INFO DPL-0020] Mirrored 29545 instances   [INFO DPL-0022] HPWL after 453890.3 u
   run 21: [INFO DPL-0020] Mirrored 29547 instances   [INFO DPL-0022] HPWL after 453891.0 u
   run 22: [INFO DPL-0020] Mirrored 29546 instances   [INFO DPL-0022] HPWL after 453890.7 u

Two flipped buffers were enough for the global router to take a different
course. Run 20 needed 12 extra iterations to remove overflow and run 21
needed 11, and from there every figure differs::

   run 20: [INFO GRT-0018] Total wirelength: 701748 um    worst slack max -153.5
   run 21: [INFO GRT-0018] Total wirelength: 700778 um    worst slack max -140.7

Run 22 differs from run 20 in one orientation (``aclk_delay5``) and in the
names of the ``aclk`` chain's nets, which 57becc0 renamed, and its global
route, repair and detailed route gave run 20's figures.

Cause
-----

``optimize_mirroring`` takes its candidates from a hash table keyed by the
address of each net (``OptimizeMirroring`` in OpenROAD's ``dpl`` module,
whose ``NetBoxMap`` is an ``unordered_map`` of ``dbNet*``) and sorts them by
net length with an unstable sort, so nets of equal length keep the table's
order. It then flips cells one after another, each decision on the boxes
that the earlier flips left. The tree's chained delay buffers (989 leaf and
245 branch delay buffers, each chain stacked at one spot) give it many nets
of equal length, and every cell that differed between runs 20, 21 and 22
is such a buffer.

Runs 23 and 24
--------------

The first fix tried was to mirror in a session of its own that read the
legalised database from a file on one thread (78c101d). Two builds of the
tree stage from run 22's ``clone.odb`` gave byte-equal databases, and so
did six sessions that mirrored run 22's ``cts.odb`` again. Runs 23 and 24,
``make signoff`` of 78c101d from empty build folders side by side, then
wrote byte-equal databases from ``synth.v`` to ``cts_legal.odb``, the
legalised tree, and parted in the mirroring session that read it::

   run 23: [INFO DPL-0020] Mirrored 29545 instances   [INFO DPL-0022] HPWL after 453889.9 u
   run 24: [INFO DPL-0020] Mirrored 29546 instances   [INFO DPL-0022] HPWL after 453890.3 u

Their ``cts.odb`` files differ in the orientation of five leaf delay
buffers (``clock_delay437``, ``471``, ``533``, ``534`` and ``835``).
Both were stopped in global routing. Run 23's ``cts_legal.odb`` was then
mirrored in six further sessions of one command line, three of them with
address randomisation off (``setarch -R``): the three with it on mirrored
29,547 cells each and the three with it off 29,546, each three writing
equal DEFs. The outcome therefore follows the session's memory layout,
which the environment, the paths and the address randomisation of each
start decide, and no flow setting fixes it.

Fix
---

The tree stage no longer mirrors (09f248a). It ends on the legalised
database, which four builds wrote byte-equal (two trials and runs 23 and
24). The placement stage still runs ``optimize_mirroring``, on a database
without delay chains, and runs 20 to 24 wrote the same ``place.odb``
(25,906 cells mirrored in each). That is evidence, not proof: the same
command can still part two builds there.

Threads in the route stage
--------------------------

Before the fix the route stage set 12 threads (``ORD-0030 Using 12
thread(s)``) for everything in it: the global router, the timer and with it
``repair_design`` and ``repair_timing`` inside the incremental global
route, and the detailed router. OpenROAD's tracker reports repair results
after an incremental global route that differ between runs ("GRT/RSZ:
Instability in the results of repair_timing command during incremental
GRT", settled there by running the timer on one thread) and a global route
that did not repeat ("Global route non-determinism in sky130hd/microwatt").
Runs 20 and 22, whose tree databases gave the same global route, also gave
equal figures through the repair and the detailed route on 12 threads, so
the timer's threads were not seen to part two builds here. The stage now
runs its timer on one thread all the same (``sta::set_thread_count 1``),
and the routers keep the stage's 12.

The ECO's repair session also times on one thread. Make restarts a stage
from its input database, never from a checkpoint inside it, so a stopped
run that is started again redoes the whole stage that it was in.

Runs 25 and 26, two builds of 09f248a, are recorded in ``runs/signoff_run25.rst``.
