Implementation
==============

The layout is built by one OpenROAD script a stage, each reading the database
of the stage before it and writing its own. Synthesis and the stages after
placement are described here, with the figures of the recorded run in ``runs/``. Settings are
in ``flow/settings.mk`` under the name of their stage.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
   * - operand cloning
     - ``flow/clone.tcl``
     - ``clone.odb``
   * - clock trees and repair
     - ``flow/cts.tcl``
     - ``cts.odb``
   * - global and detailed routing
     - ``flow/route.tcl``
     - ``global_route.odb``, ``route.odb``
   * - ECO on the routed database
     - ``flow/eco.tcl``
     - ``eco.odb``
   * - fill, extraction and reports
     - ``flow/finish.tcl``, from ``route.odb`` or ``eco.odb``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.sdc``
   * - GDS
     - the platform's ``def2stream.py`` in KLayout
     - ``final.gds``
   * - hand-off views
     - ``flow/views.tcl``, one session a corner
     - ``views/``

Synthesis
---------

Yosys reads the RTL with ``read_slang`` and flattens it. Every RTL register is
kept as a flip-flop of its own, under its RTL name, so that the sign-off
comparison of the RTL with the final netlist can pair the two register by
register. Yosys's ``synth`` merges registers with equal inputs, recodes state
machines and folds address registers into ROMs, and in runs 12 to 15 the
comparison then found 201 RTL registers without a partner and 2,455 whose
next state differed, among them the counters behind every SRAM input.
``flow/synth.tcl`` therefore runs the passes of ``synth`` itself, with every
flip-flop marked ``keep`` and without ``fsm``, ROM inference or
``memory_dff``.

Runs 17 and 18 also kept constant drivers (``-keepdc``). That kept 212
register bits whose input is a constant, such as the low bits of shifted
partial products in the LLR scaling, the high bits of squares in the lanes and
bit 0 of both AXI responses, and it filled the fixed outline to 55.31%, over
the starting utilization of 54% by more than a point. Without ``-keepdc`` these
bits become constants, as in ``synth``. One of them held bit 0 of the DMRS
generator's odd identity (2*n_id + 1), which is loaded only when a symbol is
selected, so its start value stayed undefined until then and the comparison
found 22 registers behind it that differed. The generator now registers n_id
alone and appends the constant 1 where the product is formed. The netlist then
has 11,042 flip-flops and 83,180 cells (11,254 and 84,861 before), the
standard cells take 11,876.8 um2 after scan replacement (12,145.0 um2), and
the floorplan is 54.69% full. On that floorplan database the comparison
proved all but 116 of 35,033 points, which rest on its random runs
(``stage7_cross`` in the lanes).

Operand cloning
---------------

Every lane reads the operand registers of the operand stage (the per-level
products, ``z1``, ``z2`` and the thresholds) in every cycle, so each of their
bits fans out across the lane zone. The clone stage counts the loads of each
operand register on the placed database, where a load is an input pin reached
through buffers alone, so a buffer tree does not hide a load. The scan inputs
that a register feeds are its scan links and count against its limit too.

A register with more than 24 loads is copied. Its loads are sorted from west to
east and cut into groups of equal size, and each group is driven by one copy,
placed at the centre of the group. Every copy shares clock, data and scan
enable with its original, so the two hold the same value in the functional
mode. The copies are stitched into the scan chain right behind their original,
and the original's next link moves behind its last copy, so every copy is
shifted and observed like any other flop, and every driver keeps exactly one
scan link, which counts against its limit. A chain grows by the copies of its
registers. Buffers left without loads are removed. The copies and their drivers are then sized again by ``repair_timing``
on placed timing, because a one-drive flop now reaches a dozen loads without
the buffer trees of placement.

The clone record (``clones.csv``) lists each operand register with its loads
before cloning, the number of copies and the loads of each copy after. It goes
to the top with the hand-off views.

Clock trees
-----------

``clk`` enters on the west edge at mid-height and drives one ``BUFx12f``
(``clock_root``) beside its pin, so the port sees a short wire and one input.
From it a spine of ``BUFx12f`` buffers (``clock_spine0`` to ``clock_spine5``)
runs east every 60 um (``CLOCK_SPINE_PITCH``) at the core's mid-height. Where
the memory bank covers that line, a spine buffer stands just south of the
macros, in the southern band. Each spine net drives the wire to the next
buffer and the branches nearest to it.

The branches are of two kinds. The free registers of each zone (interface and
memory bank, QR zone, lane zone) hang on one tap buffer (``clock_tap0`` to
``clock_tap2``) at the centre of those registers. Each of the 34 clock gates is
moved to the centre of its registers, and gates within 10 um of each other
(``CLOCK_FEED_RADIUS``) share a ``BUFx8`` feed (``clock_feed``) from the nearest
spine net. The tree builder then grows one tree below each tap, each gate and
the ``aclk`` port, and only these, so the spine is kept as drawn. Sinks are
clustered in groups of 20 within 40 um under ``BUFx4`` to ``BUFx12f``
buffers. Clock wires are estimated on M5, the layer the tree is routed on,
since the platform's average clock resistance is about 2.5 times higher.

The global router keeps only the nets above the leaves on the clock layers
(M4 to M7), which cross the macros on M5 to M7. A leaf net is routed like a
signal, and the builder clusters sinks by distance alone. In run 17 one leaf
took registers on both sides of the channel memory ``u_bank1``. Its wire went
round the macro's foot on M2 and M3 (97 um, 4.5 kOhm), and its far registers
saw 106 ps of slew at TT, where the placement estimate gave 49 ps. After the
builder, registers that a macro separates from their leaf driver therefore get
a buffer of their own, of the driver's size, fed from the driver's input and
placed among them. A leaf that still spans more than 60 um in width and height
together (``CLOCK_LEAF_SPAN``) is halved along its long side in the same way.
On run 17's placement this split 28 of 678 leaves at macros and 8 by span. The
new buffers stand at the level of the leaf that they came from, and leaf
balancing evens out their delay.

The builder balances each of these trees on its own, and the branches reach
their registers at different times: the taps nearer the root and the gates
with small trees early, the gate of the four lanes (3,096 registers, six
levels) late. On run 15's placement the latest leaves of the 37 branches lay
between 256 and 554 ps. Delay buffers (``BUFx8``, about 24 ps each) are then
put ahead of each early tap or gate until the latest leaf of every branch is
within one buffer of the latest branch. The count is rounded down and the
delay of a buffer measured on legal places after each of up to three rounds,
since a chain cannot be shortened. This took 245 buffers and left the
branches between 530 and 567 ps. The builder's own trees spread their leaves
by up to 60 ps where macros stand in the way (the DMRS estimator and the free
registers of the memory bank). Each leaf more than 25 ps (``CLOCK_BALANCE_PS``)
before the latest leaf then gets ``BUFx8`` buffers ahead of its registers,
which took 474 more. In run 15, which balanced leaves alone after the
builder's own tree, 957 buffers were needed.

The SRAM clock pins are disconnected before the tree is built, because the
builder would put the eight macros on a tree of their own, clocked well before
the registers that read them. Each SRAM then gets a ``BUFx8`` of its own beside
its clock pin, fed from the net that feeds the ``clk`` leaf whose driver lies
nearest. The pin takes 25 fF, and hung directly on a leaf it slowed that
leaf's edges to over 150 ps after routing (run 13). An SRAM buffer is fed from
beside the last delay buffer of its leaf once the leaves are balanced.

The ``aclk`` tree has 240 sinks by the bus interface and reaches them well
before the ``clk`` tree reaches the core registers. Buffers are added at the
``aclk`` port until the mean insertion delays of the two clocks agree within
15 ps, so that the paths between the clocks see no skew between the trees.
The count is found from the measured delay of a buffer in the chain.

Clock structure of release 1.1
------------------------------

The structure below is derived on paper, before any tree is built, from run
29's final database (register places, extracted wire of the clock leaves),
the sign-off's activity on the workload and the kit's Liberty. All figures
in this section are estimates unless they are marked as run 29's. The
tables are written by ``scripts/clock_budget.py``, which runs under
``openroad -python`` with the flow's ``PLATFORM_DIR`` and reads
``build/flow`` and ``build/signoff/full``.

Calibration
~~~~~~~~~~~

Clock power is estimated net by net. Each clock net switches its wire, the
Liberty capacitance of its input pins and the internal energy of its driver
at the driver's load, at the toggle rate of the driver's output on the
workload. The rates come from the sign-off's activity annotation
(``activity/activity.tcl``), which holds the toggle count of every pin. The
enable duty of a gate is the toggle rate of its ``GCLK`` pin over that of
``clk``. Wire capacitance is taken from ``final.spef``. The same sum over run
29's final database is compared with the sign-off's clock power, per
instance (``power/instances.tsv``), in the table below.

==========================  =============  ===============
Branch group                Estimate (mW)  Run 29 sign-off
==========================  =============  ===============
Delay buffers               5.42           5.45
Lane and LLR gate subtrees  2.08           2.11
Free subtrees (taps)        1.65           1.73
Other gate subtrees         0.41           0.41
Trunk, taps and feeds       0.20           0.20
SRAM drivers                0.14           0.14
``aclk`` tree               0.11           0.11
Inverters on clock nets     not estimated  0.05
Total                       10.01          10.20
==========================  =============  ===============

The sum falls short of the sign-off by a ratio of 1.019, and every
estimate of clock power below is multiplied by it. The inputs of inverters
on clock nets are counted with no capacitance, since their Liberty is not
read, and the script lists them (17 cell pins in run 29's database). The
984 ``clk`` delay buffers of run 29 take 5.45 mW, more than half of the
clock power.

Trunk
~~~~~

The ``clk`` pin lies on the west edge at y = 54.5 um, and the centre of the
core at (206.8, 53.5) um, 207.8 um away. Clock wires are estimated on M5
(``CLOCK_WIRE_LAYER``), at 19.3 Ohm and 0.172 fF per um. The trunk may be
routed on M4 to M7 (``CLOCK_LAYERS``), and on M6 or M7 its resistance would
be about 35% lower. Buffers stand evenly from the pin, the last segment
ending at the centre buffer. The slew target of the trunk is 80 ps at SS at
every buffer input, a quarter of the 320 ps limit.

=======  ======  ============  ============  =============  =============
Buffer   Stages  Segment (um)  Slew SS (ps)  Delay SS (ps)  Delay FF (ps)
=======  ======  ============  ============  =============  =============
BUFx8    1       208           188.5         132.9          112.1
BUFx8    2       104           63.0          130.4          94.5
BUFx12f  1       208           182.7         116.9          103.3
BUFx12f  2       104           56.6          107.2          83.1
BUFx12f  3       69            32.0          113.3          82.3
BUFx16f  2       104           55.2          109.6          86.2
BUFx24   2       104           54.8          116.2          91.9
=======  ======  ============  ============  =============  =============

One stage gives over 180 ps of slew at the centre with any buffer. The trunk
therefore has two ``BUFx12f``, the root beside the pin and one at 104 um,
for 107.2 ps at SS and 83.1 ps at FF, up to the input of the centre buffer.

Levels
~~~~~~

Below the centre the structure is an H-tree. The core is four times as wide
as it is high, so its first two levels split along x alone, and the next
two split along x and y together. This gives 64 regions of 25.7 by 26.2 um
whose centres all lie 258 um of wire from the core's centre, so that every
region, the two far corners included, is 466 um of wire from the pin. The
registers cover the whole core outside the macros, 4,435 of them in the west
half and 6,432 in the east half (run 29's placement), and the macros stand
in the rows that the H-tree's wires cross on M5 to M7. A two-sided fishbone
from the centre would reach the ends of its spine 206 um after its middle
ribs, about 100 ps later at SS by the trunk's figures above, and the ribs
would have to be padded with delay buffers. The H-tree reaches every region
at the same time and the difference of load between regions is taken by
the leaf drivers.

The buffer of each level is the smallest that keeps the slew of the
heaviest net of that level within 60 ps at SS. Regions without registers
get no buffer.

=====  ==========================  ====  =======  =========  =========  ============  =============  =============
Level  Span                        Nets  Buffer   Wire (um)  Load (fF)  Slew SS (ps)  Delay SS (ps)  Delay FF (ps)
=====  ==========================  ====  =======  =========  =========  ============  =============  =============
1      Core to halves              1     BUFx24   206        38         55.8          65.3           48.1
2      Halves to quarters          2     BUFx6f   103        22         50.9          51.0           31.0
3      Quarters to 16 regions      4     BUFx12f  156        31         43.4          47.4           29.2
4      16 regions to 64 regions    16    BUFx6f   78         22         49.6          45.9           26.1
5      64 regions to leaf drivers  62    BUFx24   126        87         66.1          40.4           23.1
=====  ==========================  ====  =======  =========  =========  ============  =============  =============

Wire and load are those of the heaviest net of the level, and the delays
are the mean over its nets, wire included. The level 5 nets join the
region's centre to its leaf drivers by a spanning tree, and the heaviest
one exceeds the slew target by 6 ps. In the leaves, registers are grouped
as now, at most 20 (``CLOCK_CLUSTER_SIZE``) within 40 um
(``CLOCK_CLUSTER_DIAMETER``), and each group of a region has a driver of
its own. The leaf wire is taken as 0.230 fF a register, run 29's extracted
leaf wire over its registers. Each leaf driver is the size whose delay at
its load is nearest that of the largest gate copy on a full group, so that
free and gated leaves arrive together. This gives 548 leaves of 14.1
registers on average, 242 of them buffers (234 ``BUFx4`` and 8 ``BUFx8``)
and 306 gate copies. Each SRAM has a ``BUFx8`` of its own at level 5, beside
its 25 fF clock pin, on the net of its region.

Clock gates
~~~~~~~~~~~

A gate takes the place of the buffer of the deepest node whose region holds
all its registers, allowing 10 um beyond the region's edge, and below it
grows a subtree of the same levels, buffers and wire lengths as the free
tree beside it. The gates of the lanes and the LLR unit are cloned instead
(see the break-even below), one copy at each of their leaf groups, driving
the group itself.

=============================================  =====  =========  =========  ================  ================
Gate                                           Gates  Registers  Span (um)  Level             Duty, run 29
=============================================  =====  =========  =========  ================  ================
``u_lane_zone/lane_gate``                      1      3,163      158 x 62   copies at leaves  0.9947
``u_lane_zone/llr_gate``                       1      1,259      173 x 44   copies at leaves  0.9947
``u_front_end/u_dmrs_estimator.u_clock_gate``  1      1,098      207 x 75   1                 0.0024
``u_lane_zone/stage1_gate``                    1      667        148 x 42   1                 0.0156
``u_qr_unit/g_field[*].u_gate_field``          16     290        9 x 65     2 (one), 4        0.0078
``u_qr_unit/g_engine_gate[*].u_gate_operand``  4      270        118 x 17   1, 2, 4           0.4663 to 0.6994
``u_qr_unit/g_engine_gate[*].u_gate_order_a``  4      258        121 x 18   1, 2, 4           0.2331 to 0.3497
``u_qr_unit/g_engine_gate[*].u_gate_order_b``  4      258        121 x 18   1, 2, 4           0.2331 to 0.3497
``u_qr_unit/u_gate_input``                     1      195        122 x 22   1                 0.0078
``u_qr_unit/u_gate_multiplier``                1      141        30 x 14    4                 0.1554
=============================================  =====  =========  =========  ================  ================

Duty is the toggle rate of the gate's ``GCLK`` over that of ``clk`` on the
workload. The span is that of all registers of the group of gates. The QR
unit straddles the line between the two halves, so the gates of engines 0
and 3 reach level 1 only. Field gate 0 has one register far from the others
and sits at level 2, and the other field gates, with 18 registers each, sit
at level 4 with one leaf driver below.

Insertion delay
~~~~~~~~~~~~~~~

The arrival of each leaf is the sum of the stages above it, with the ideal
edge at the pin. Wire delay is the Elmore delay of each net, and slew is
degraded along the wire. Leaf nets are taken with the platform's signal
resistance, since they are routed like signals.

======  ==========  ===========  =========  ==================  ================
Corner  Trunk (ps)  Levels (ps)  Mean (ps)  Earliest leaf (ps)  Latest leaf (ps)
======  ==========  ===========  =========  ==================  ================
SS      107.2       250.0        442.1      381.9               548.4
FF      83.1        157.6        282.0      253.3               324.2
======  ==========  ===========  =========  ==================  ================

The free tree and the gate copies reach their registers at 411.9 ps on
average at SS (271.1 ps at FF). The subtrees of the gates that stay at their
level arrive between 449.6 ps (engine 1) and 538.9 ps (DMRS estimator) at
SS, because the ``ICGx1`` in the place of a level buffer is slower than that
buffer on the same net. With the structure as derived, the mean arrival at SS
is 442 ps against the target of 400 ps, and the leaves spread over 167 ps at
SS against 80 ps. Both targets are missed on this estimate. The gates' lag
is the larger part of the spread, and a gate with the drive of the buffer it
replaces, or one buffer fewer in its subtree, would remove most of it. The
trunk on M6 or M7 and the leaves' target at a ``BUFx8``'s delay rather than
a gate copy's would shorten the mean. These changes are not yet part of the
derivation.

The ``aclk`` tree (239 registers, 16 leaf groups) is a copy of the ``clk``
path by the bus interface: the same trunk and level buffers, each loaded
with the wire of its ``clk`` level, folded near the ``aclk`` port. Its
stages then follow the ``clk`` stages across corners, where run 29's
``BUFx4`` chain matched the two clocks at SS only. Its mismatch at SS and
FF has not been obtained from the model. It takes seven delay buffers (two
for the trunk and five for the levels), the only ones the structure needs
before the ECO, against the limit of 150.

Power
~~~~~

Each branch is summed as in the calibration, at its duty on the workload,
and the sum is multiplied by 1.019.

===================================  ==========
Branch                               Power (mW)
===================================  ==========
Copies of ``lane_gate``              2.176
Free levels 1 to 5                   1.917
Free leaves                          1.754
Copies of ``llr_gate``               0.832
``g_engine_gate[*].u_gate_operand``  0.256
``aclk`` tree                        0.156
SRAM drivers                         0.125
``g_engine_gate[*].u_gate_order_a``  0.123
``g_engine_gate[*].u_gate_order_b``  0.123
``g_field[*].u_gate_field``          0.066
``u_gate_multiplier``                0.035
Trunk                                0.034
``stage1_gate``                      0.015
``u_dmrs_estimator.u_clock_gate``    0.006
``u_gate_input``                     0.006
Total                                7.62
===================================  ==========

The estimate of 7.62 mW at TT is within the target of 8.0 mW, and 2.58 mW
below run 29's 10.20 mW, mostly because the delay buffers go.

Cloning
~~~~~~~

A gate that stays at its level has a subtree whose wires and buffers switch
only while it is enabled. Cloned, its copies hang on the free tree, and each
copy clocks a 2.19 fF gate pin (``ICGx2`` to ``ICGx5`` alike) and its clock
input's internal energy in every cycle, in place of a ``BUFx8`` input of
0.88 fF. Cloning saves energy when the duty exceeds the copies' cost over
the energy of the gate's own subtree in a cycle.

========================================  =========  ======  =============  ===========  =========================  ============
Gate                                      Registers  Copies  Subtree (fJ)   Copies (fJ)  Duty needed                Duty, run 29
========================================  =========  ======  =============  ===========  =========================  ============
``lane_gate``                             3,163      218     1,780.4        421.6        0.24                       0.9947
``llr_gate``                              1,259      87      795.7          166.8        0.21                       0.9947
``g_engine_gate[0..3].u_gate_operand``    46 to 132  3 to 9  35.6 to 189.2  3.5 to 15.1  0.05 to 0.15               0.47 to 0.70
``g_engine_gate[0..3].u_gate_order_a/b``  44 to 126  3 to 8  37.0 to 137.7  3.5 to 13.2  0.05 to 0.15               0.23 to 0.35
``u_gate_multiplier``                     141        8       76.9           13.2         0.17                       0.1554
``stage1_gate``                           667        44      557.6          83.2         0.15                       0.0156
``u_gate_input``                          195        16      269.6          28.7         0.11                       0.0078
``u_dmrs_estimator.u_clock_gate``         1,098      74      856.5          141.5        0.17                       0.0024
========================================  =========  ======  =============  ===========  =========================  ============

The lane and LLR gates are on 99.5% of the workload against the 21 to 24%
needed, and are cloned. The 12 engine gates also pass the break-even, at
duties of 0.23 to 0.70 against 0.05 to 0.15, but their subtrees take only
0.50 mW in all, and the saving from cloning them has not been estimated.
They stay at their level in this derivation. The multiplier gate lies just under
its break-even, and the stage 1, input and DMRS gates, off for 98% of the
workload or more, stay at their level. Each field gate clocks a single
group, and for these the arithmetic favours the gate as the group's own
leaf driver at any duty.

As built
~~~~~~~~

Release 1.1 does not build the H-tree derived above. Its centre-fed trunk,
tried alone below the present tree builder in run 31, brought every branch
six buffer stages below the pin and cost more padding than the spine
(``runs/tree_trial_run31.rst``), and the levels with gate copies were not
built. The trials of run 32 (``runs/tree_trials_run32.rst``) found where
release 1.0.1's tree spent its time and power, and release 1.1 keeps the
west-fed spine with four changes, all in the tree stage
(``flow/cts.tcl``). Release 1.1 is run 35's database, built from 9374f32
and built again byte for byte in run 36 (``runs/release_1_1.rst``).
Release 1.2 (run 39) keeps the structure on its new layout. The four
changes:

- The spine buffers stand 100 um apart (``CLOCK_SPINE_PITCH``), at x = 101,
  201 and 301 um, in the free columns between the macros, where a pitch of
  60 um put three of six inside macro columns.
- Each spine net drives the next spine buffer and one ``BUFx12f`` rib
  beside its own driver (``CLOCK_RIB_BUFFER``), which takes over the taps
  and feeds of that net. With the taps and feeds on the spine net itself,
  the global router drew the net round them through the channels beside
  the macros on M2 to M4 (112 ps for 100 um at SS, against 55 ps on the
  estimate); a two-pin net runs straight over the macros on M6.
- The clock gates are ``ICGx4`` (LVT) in place of synthesis's ``ICGx1``
  (``CLOCK_GATE_CELL``), 20 ps faster at SS into the first buffer of their
  trees. Their Liberty state table is that of ``ICGx1``, and the gate-level
  checks read a model of it beside the locked bench's model of ``ICGx1``.
- The delay chains that pad a branch, or a leaf whose driver clocks only
  registers, stand ahead of the branch input or of the leaf's driver and are
  of ``BUFx2`` (``CLOCK_CHAIN_BUFFER``), so that each delay buffer drives one
  pin. Release 1.0.1 put ``BUFx8`` between a leaf's driver and its
  registers, and those took 5.45 mW of its 10.20 mW. Other leaves are still
  padded ahead of their registers with ``BUFx8``. The ECO can take out
  delay buffers ahead of a leaf's driver as well as those that drive a leaf.

The balancing itself is unchanged: branches are padded up to the latest
branch (counts rounded down), then leaves up to within 25 ps of the latest
leaf. The count of delay buffers therefore stays near release 1.0.1's,
while their power falls.

Scan chains
-----------

The chains are stitched by location after global placement (see
:doc:`floorplan`). Once the tree exists, each chain keeps its flip-flops, so
its length and balance are unchanged, and is linked again clock leaf by clock
leaf, in the order in which the leaves first appear along it. Most links then
join two flip-flops on the same leaf and see no skew in shift mode, which
leaves hold buffers only at the changes of leaf. The last flip-flop of a chain
stays last, since placement chose it clear of the synchronizers. The copies
of operand registers are linked like every other flip-flop of their chain.

Timing repair
-------------

After the tree the SDC is read again with ``clock_tree_built`` set, so the port
budgets count from the mean clock arrival of the built tree. Slew and
capacitance are repaired with a margin of 20% against their limits, so that
no net reaches the router near the 320 ps slew limit. Setup is then repaired
at the slow corner with a margin of 10 ps, and hold at both corners with a
margin of 15 ps. The scan enable is released from its case analysis for the
hold repair, so that the shift paths get their hold buffers too. The same
repair runs again on the parasitics of global routing, inside an incremental
global route.

Cells are not mirrored after the tree stage's repair. OpenROAD's
``optimize_mirroring`` takes its candidates in the order of a hash table
keyed by the nets' addresses, and nets of equal length keep that order. The
tree's chained delay buffers give it many such nets, and on one legalised
database it mirrored 29,545, 29,546 or 29,547 cells, depending on the
session's memory layout, so that two builds of one commit parted at global
routing (``runs/repeatable_builds.rst``). The placement stage still mirrors
its cells, and five builds gave the same placed database there.

After each repair only the new and resized cells are legalised, with every
other cell locked in place. In run 14 the legalisation after the repair at
global routing moved every cell near a new buffer, 7,067 um in all, and the
estimated setup slack fell by 140 ps. With the cells locked it moved new cells
by 485 um in all (at most 17.1 um), and the estimated setup slack went from
10.1 to 9.5 ps (run 16).

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. Global routing uses the
same capacity adjustment of 0.25 as placement. The technology LEF of the kit
has no antenna rules, so the antenna check runs but has nothing to repair.
Global and detailed routing run on 12 threads (``ROUTE_THREADS``), pinned
like the other stages so that a run repeats exactly, and the timer of the
stage runs on one thread. OpenROAD's own tests saw ``repair_timing`` after
an incremental global route part between runs on several timer threads and
repeat on one.

ECO on the routed database
--------------------------

The last misses are repaired on the routed database, and the finish stage
reads the ECO's database (``FINISH_FROM = eco``). The ECO works in rounds.
Each round extracts its database with the platform's rules in a session of
its own, since extraction drops the router's patch shapes from the database
that it reads. It then times the database on that SPEF at SS and FF, in the
shift mode in one session and in the functional mode in another, which also
repairs. The SDC is read after the SPEF, so that the port budgets count from
the extracted clock arrivals of the round's own tree, and the SPEF is read
again after the SDC, whose port loads come later. In release 1.0 the SDC was
read before the SPEF and before the ECO moved any clock buffer, and a clean
rebuild of its commit passed the ECO's own reading at +0.8 ps while sign-off
read -9.9 ps on the ``llr_ready`` input, whose reference register had moved.

Each round also counts the pins over Liberty's slew and capacitance limits
and the drivers over a fanout limit on the extracted wires at both corners,
and a pin over a limit is a miss like an endpoint below zero. Runs 27 and 28
had none below zero after the ECO but failed sign-off on 24 pins of one
79-load net in the QR unit at 337.7 ps of slew at SS, which the route
stage's ``repair_design`` had passed on the global router's estimate with
its 20% margin (``runs/signoff_run27.rst``). The repair therefore starts
with ``repair_design`` at a margin of 10% (``ECO_SLEW_MARGIN_PCT``,
``ECO_CAP_MARGIN_PCT``), which buffers on the Steiner trees of the pins
rather than on the global routes. In run 29 it inserted 4 buffers on 3 nets
in the first round, and the second round read no pin over a limit
(``runs/signoff_run29.rst``). The finish stage stops on any pin over a
limit in its electrical report, with its reports and picture written and
its database taken away, so that no view is made from it.

The first round always repairs. From the second round on, a database with
no endpoint below zero in either mode at either corner and no pin over a
limit ends the stage, and
after three rounds of repair (``ECO_REPAIR_ROUNDS``) a database that still
misses stops it, so that no later stage runs on a database that the ECO
reads as failing. The repair session runs its timer on one thread.
Setup is repaired by sizing, pin swaps and threshold swaps alone, because
adding or removing a buffer needs the global routes of its nets, which a
routed database lacks (``RSZ-0074``). Run 19 stopped on a buffer removal
there, while only buffering was skipped (``runs/eco_stop_run19.rst``). Hold
is repaired with buffers, with the scan enable released, so that shift paths
are repaired too. Where the round's shift timing still misses hold, the
shift constraints are read over the functional ones in the same session
(the same clocks and port delays, with the shift periods and the scan
enable held high) and hold is repaired again: in run 34 two input ports
missed hold at FF by up to 3.0 ps in shift mode alone, which the functional
repair could not see (``runs/signoff_run34.rst``). Both aim 5 ps above zero
(``ECO_SETUP_MARGIN_PS`` and ``ECO_HOLD_MARGIN_PS``, the release 1.1 targets of
setup at SS and hold at FF) for the nets that are drawn again, and the next round sees what the new wires did. Only new and resized
cells are legalised, the others locked. Every net on a new, resized or moved
cell loses its wires, and so does every kept net whose M1 or M2 wires cross
a new or moved cell, since those wires lie on the layers of the cells' pins.

Before the first round's repair, the ``clk`` leaves are balanced again on
the extracted wires. The tree stage balances its branches on an estimate of their wires,
and routing moves them apart: in run 21 the registers behind the QR unit's
input clock gate came 22 ps later on average than on the estimate, since
upper nets of that gate's tree were drawn round by the core's south edge,
and most other branches came 10 to 20 ps earlier, so that the register skew
grew from 43.6 ps after the tree to 97.5 ps (``runs/clock_skew_run21.rst``).
The ECO brings every leaf into a window of 60 ps (``ECO_CLOCK_WINDOW_PS``) by
its arrivals at the slow corner: a leaf above the window loses delay buffers
that the tree's leaf balancing put ahead of its registers or ahead of its
driver, and a leaf below
it gets ``BUFx8`` delay buffers of about 25 ps each (``ECO_CLOCK_STEP_PS``).
A delay buffer that also feeds an SRAM's clock buffer stays. The window
stands where the fewest buffers change, and the 20 ps left of the limit of
80 ps cover the nets that are drawn again. On run 21's routed database this
removed 13 buffers and added 6, and the ECO's report then read 62.9 ps. In
run 22 it removed 17 and added 16, and the skew went from 100.2 ps before
the ECO to 60.0 ps at sign-off (``runs/signoff_run22.rst``).

The detailed router then runs in a session of its own, which holds no timing
data, on the nets that lost their wires, for 16 iterations a pass
(``ECO_ROUTE_ITERATIONS``). If markers remain after a pass, the nets in them
lose their wires too, get their guides back and are routed again, for at most
three passes (``ECO_ROUTE_ROUNDS``), and the stage fails if markers are left.
A pass is kept short because a marker held by a kept net, which has no
guides, is cleared only by the next pass: in run 20 the first round held 4
such markers from iteration 5 to 31, and the wider rip-ups of the later
iterations raised them to 261 by iteration 64. The session gives every net
its guides back before it writes the database, so that the next round's
incremental global route starts from them. A session that stops on a pin
without an access point (``DRT-1231``), as run 20's did on the scan enable of
a flip-flop that the ECO did not touch, is started again with that pin's net
drawn again too, for at most three sessions (``ECO_ROUTE_SESSIONS``). On run 15's database the repair made about 90
changes (62 hold buffers, 22 resized cells, 6 pin swaps), the router reached
0 markers in six iterations, and sign-off read -1.9 ps of setup slack at one
input port path and +6.6 and +2.5 ps of hold slack at SS and FF
(``runs/eco_route.rst``).

Fill, extraction and views
--------------------------

Every empty site is filled with ``FILLERxp5`` and ``FILLER`` cells after
routing. Decap cells are not used, since placed after routing they can break
spacing to the wires already drawn. The parasitics are extracted with the
platform's rules, and the same SPEF serves both corners because the kit has one
set of rules.

A net that has the name of an instance is renamed with a suffix before the
netlist is written, since Verilog readers refuse the pair and a SPEF reads the
net's nodes as pins of the instance.

The GDS replaces each cell of the DEF by the platform's layout. The SRAM
macros have no layout in the kit and stay empty boxes in the GDS. The Liberty
views are written one corner a session, because with both corners loaded the
fast view takes the slow clock-to-output delays. Inputs are given a sharp edge
for the views, since the driving cell of the clock ports would otherwise be
counted into every arc.
