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
that the earlier flips left. The three runs show that this order changes
from run to run inside the tree stage, where the nets' addresses follow
the session's earlier allocations and releases, which the timer's four
threads share.

Read from a file, the database is laid out by one thread in a fixed order.
Run 22's ``cts.odb`` was mirrored again in six sessions of their own, three
of them with address randomisation off (``setarch -R``), and all six wrote
the same DEF (4,849 cells mirrored, 453,747.9 um after).

Fix
---

The tree stage now ends by writing its legalised database
(``cts_legal.odb``), and ``flow/mirror.tcl`` reads it in a session of its
own on one thread, mirrors, checks and writes ``cts.odb``. Two builds of
the tree stage from run 22's ``clone.odb`` with this flow, side by side,
mirrored 29,546 cells each and wrote byte-equal ``cts_legal.odb`` and
``cts.odb`` files.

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

Two builds of the fixed flow are recorded in ``runs/signoff_run23.rst``.
