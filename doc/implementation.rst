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
through buffers alone, so a buffer tree does not hide a load. The next link of
the scan chain counts against the limit of the original.

A register with more than 24 loads is copied. Its loads are sorted from west
to east and cut into groups of equal size, and each group is driven by one
copy, placed at the centre of the group. Every copy shares clock, data, scan
enable and scan input with its original, so the two hold the same value in
both modes and the scan chains are unchanged. Buffers left without loads are
removed. The copies and their drivers are then sized again by
``repair_timing`` on placed timing, because a one-drive flop now reaches a
dozen loads without the buffer trees of placement.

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

Scan chains
-----------

The chains are stitched by location after global placement (see
:doc:`floorplan`). Once the tree exists, each chain keeps its flip-flops, so
its length and balance are unchanged, and is linked again clock leaf by clock
leaf, in the order in which the leaves first appear along it. Most links then
join two flip-flops on the same leaf and see no skew in shift mode, which
leaves hold buffers only at the changes of leaf. The last flip-flop of a chain
stays last, since placement chose it clear of the synchronizers.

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
are repaired too. Both keep a margin of 3 ps for the nets that are drawn
again, and the next round sees what the new wires did. Only new and resized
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
that the tree's leaf balancing put ahead of its registers, and a leaf below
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
