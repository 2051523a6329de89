Hand-off views of run 15
========================

The views were written by ``make handoff`` and read back by
``make top-check`` on the final database of run 15, with the scripts of this
tree. Each timing view, each mode's constraints, each corner's lane slack and
each corner's port timing came from an OpenSTA session of its own with the
final SPEF, on two threads.

Driving cell in the timing models
---------------------------------

The earlier views were written from the full constraints with a zero input
transition on every input. OpenSTA takes a driving cell ahead of an input
transition, so the ``BUFx2_ASAP7_75t_R`` of the constraints stayed on both
clock ports and went into every arc of the models. The ``clk`` port loads
its driver with 42.8 fF at SS, most of it the wire to the two roots of the
tree, so the drive alone put 118.6 ps on the ``clk`` insertion at SS
(36.8 ps at FF).

``flow/views.tcl`` now reads the constraints with their ``set_driving_cell``
calls held back, writes the model, and applies the calls afterwards for the
mean arrivals and crossings of the constraints' drive. The block's own port
timing moved to ``scripts/port_timing.tcl``, because with the drive held
back the budgets refer to other registers than in sign-off (``elem_first``
read 200.1 ps of setup slack at SS instead of 191.9 ps).

.. list-table:: The models of run 15 before and after, in ps
   :header-rows: 1

   * - arc
     - drive counted
     - drive left out
   * - ``clk`` clock tree path, minimum / maximum, SS
     - 499.6 / 618.4
     - 380.6 / 496.0
   * - ``clk`` clock tree path, minimum / maximum, FF
     - 279.1 / 365.4
     - 250.4 / 325.5
   * - ``aclk`` clock tree path, minimum / maximum, SS
     - 571.4 / 590.7
     - 566.2 / 584.6
   * - ``elem_first`` hold / setup constraint, SS
     - 416.8 / -343.8
     - 337.6 / -267.9
   * - ``elem_ready`` from ``clk`` at 1.44 fF, SS / FF
     - 861.4 / 478.2
     - 759.0 / 454.5

The mode constraints are written in a session of each mode with both
corners and the SPEF. The final stage writes its SDC before extraction, and
there the budgets referred to ``u_front_end/u_dmrs_estimator.in_terms[108]``
(``clk``) and ``u_bus_interface/arready_q`` (``aclk``). The hand-off's
``func`` constraints refer to ``lane[3].candidate_lane.stage6_error[52]`` and
``u_bus_interface/s_axi_rdata[1]`` and are otherwise the same. In ``shift``
the ``clk`` budgets refer to ``u_front_end/capture_channel[0]``.

Crossings and the clock drive
-----------------------------

The sessions of the timing views also read the mean register arrival and the
worst register paths between the clocks with an ideal edge at the clock
ports and with the constraints' drive (``gimhaero_mld_slow.arrivals.csv``)::

   clock,port_drive,mean_arrival_ps,setup_slack_to_other_ps,hold_slack_to_other_ps
   clk,none,443.9,267.4,-47.9
   aclk,none,575.1,7.0,171.4
   clk,sdc,562.5,151.7,58.8
   aclk,sdc,580.8,107.1,55.7

At FF the same file gives a hold slack from ``clk`` to ``aclk`` of -14.4 ps
with ideal edges and +15.2 ps with the drive. With ideal edges each of the
20 worst hold paths from ``clk`` to ``aclk`` fails at both corners, all of
them from ``u_front_end/noise_measured`` to ``u_bus_interface/s_axi_rdata``,
and none of the 20 worst paths in either direction starts or ends at an SRAM
(read in a separate session at each corner, outside the flow). The crossings
are closed only for a ``BUFx2_ASAP7_75t_R`` at each clock port, and the
integration chapter now says so. The path reports of the block at SS, read
outside the flow, show
where the drive goes: behind the ``BUFx2_ASAP7_75t_R``, the ``clk`` port net
reaches the root buffer ``clkbuf_0_clk`` 193.9 ps after the edge and the
first delay buffer of the register tree 103.1 ps after it (late arrivals).

Lane slack by stage
-------------------

Written by ``scripts/lane_slack.tcl``, now at SS and FF and with hold, into
``gimhaero_mld_slow.lane_slack.csv`` and ``gimhaero_mld_fast.lane_slack.csv``
(run 15). No stage's worst path starts at an SRAM.

.. list-table:: Worst slack in ps (run 15)
   :header-rows: 1

   * - stage
     - cycle
     - endpoints
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - 0
     - t-2
     - 290
     - 297.9
     - 60.2
     - 535.0
     - 24.9
   * - 1
     - t-1
     - 748
     - 18.9
     - 49.5
     - 389.5
     - 4.1
   * - 2
     - t
     - 940
     - 153.0
     - 58.1
     - 485.0
     - 11.0
   * - 3
     - t+1
     - 568
     - 16.7
     - 47.3
     - 396.9
     - 16.4
   * - 4
     - t+2
     - 502
     - -8.4
     - 42.8
     - 399.5
     - 14.7
   * - 5
     - t+3
     - 254
     - 21.5
     - 41.5
     - 427.1
     - 14.7
   * - 6
     - t+4
     - 622
     - 23.7
     - 43.0
     - 427.5
     - 15.5
   * - 7
     - t+5
     - 106
     - 116.0
     - 49.3
     - 472.0
     - 18.2
   * - 8
     - t+6
     - 162
     - 51.1
     - 44.5
     - 442.9
     - 18.3
   * - 9
     - t+7
     - 368
     - 24.1
     - 65.4
     - 423.1
     - 28.9

Stage 4 misses setup at SS by 8.4 ps (-23.7 ps in all), as in the layout
checks of run 15.

Clone record
------------

Written by ``scripts/clone_record.py`` from the final database and the clone
stage's ``clones.csv`` into ``gimhaero_mld.clones.csv`` (run 15). It lists
770 operand registers, 62 of them cloned with 76 copies in all (49 with one
copy, 12 with two, one with three). Every driver has the same loads in the
final database as after cloning, at most 24. The registers with the most
loads::

   register,loads_before,drivers,loads_after_cloning,copies,loads_final
   u_lane_zone/operand_stage.order_r11[13]$_DFF_P_,73,4,19/18/18/18,...,19/18/18/18
   u_lane_zone/operand_stage.order_r11[12]$_DFF_P_,66,3,22/22/22,...,22/22/22
   u_lane_zone/operand_stage.order_r11[4]$_DFF_P_,64,3,22/21/21,...,22/21/21

The top's view
--------------

``flow/top_check.tcl`` builds a wrapper with two blocks from the LEF and
the Liberty view of each corner, takes the budgets of the specification's
limits and the clock of each port from the ``func`` constraints, and drives
every input with ``BUFx2_ASAP7_75t_R`` and loads every output with 4 fF. It
times the ports once with ideal clocks and once with propagated clocks and
the top's registers at the block's mean register arrival, and compares the
second with ``scripts/port_timing.tcl`` on the block. Both blocks gave the
same slack at every port.

.. list-table:: Worst port slack in ps, balanced top / block, run 15
   :header-rows: 1

   * - interface
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - element inputs
     - 133.1 / 36.9
     - 126.2 / 59.7
     - 277.3 / 221.4
     - 57.0 / 23.4
   * - ``elem_ready``
     - 160.0 / 171.0
     - 315.4 / 257.2
     - 320.4 / 330.8
     - 158.2 / 117.5
   * - ``llr_ready``
     - 103.9 / 8.0
     - 117.3 / 50.7
     - 215.1 / 158.7
     - 68.6 / 36.1
   * - LLR outputs
     - 142.7 / 154.3
     - 110.3 / 80.4
     - 290.7 / 301.5
     - 44.1 / 23.4
   * - register inputs
     - 591.1 / 499.2
     - 121.1 / 51.6
     - 838.0 / 787.2
     - 51.7 / 12.6
   * - register outputs and ``irq``
     - 753.6 / 751.2
     - 127.2 / 99.8
     - 934.4 / 933.5
     - 62.4 / 48.7

The block's own figures agree with sign-off where both are read
(``llr_ready`` +8.0 ps at SS in sign-off's ``sta.tsv``). Port by port, the
balanced top less the block comes to::

   SS  inputs   setup  +76.1 to +103.6   hold  +64.9 to  +72.8
   SS  outputs  setup  -21.8 to   +2.4   hold  +27.1 to +207.5
   FF  inputs   setup  +42.2 to  +57.5   hold  +30.8 to  +40.4
   FF  outputs  setup  -15.6 to   +0.9   hold  +13.4 to +105.6

With ideal clocks OpenSTA takes the model's clock tree paths off its arcs,
so those figures count from the earliest or latest register of the block.
In the balanced top the outputs agree with the block within 22 ps for
setup, the views on the safe side, and the inputs read 76 to 104 ps better
at SS. The block times an input from the late arrival of its reference
register with the 5% derate, 602.8 ps at SS for a mean of 562.5 ps, and
captures it on the early, derated arrival of the capturing register, with no
common clock path beyond the port. In the balanced top the budget counts
from the mean arrival itself. Every hold reads better in the views, by up to
208 ps at ``s_axi_rvalid``.

The LEF's 310 signal pins (144 west, 67 south, 99 north) lie on the edge,
layer and place of the floorplan's pins and in the order of the floorplan
chapter, with no mismatch. A copy of the LEF with ``elem_valid`` and
``elem_first`` swapped and ``irq`` moved to M6 gave five mismatches and a
failed check. The obstructions cover M1 to M9 from the west edge to the east
end of the core, 412.614 um, and leave the 1.08 um margin east of the core
open.

Scan chains
-----------

The chain trace of ``tests/gate/scan_shift.py`` (its structure step, without
the simulation) on the final netlist of run 15 found chains 0 to 14 of 710
or 711 flip-flops on ``clk`` and chain 15 of 240 on ``aclk``, with no fault.
The netlist holds 10,977 registers, the 76 operand copies outside every
chain.

Not checked
-----------

- No top was routed with the LEF, and the LEF has no antenna data.
- No flat timing of a top with the block's netlist and SPEF was run.
- The SPEF is the one extraction of the final stage. The platform's rules
  hold a single process corner, so there is no separate SS or FF extraction.
- The Liberty views are of ``func`` only, and their constraints are scalars
  taken at an ideal input edge.
- Reset and scan ports have no budget in the specification's limits and were
  not timed at the top.
- The SRAMs are empty cells in the GDS (``GDS_ALLOW_EMPTY``), since the
  platform's fakeram has no layout.
- The crossings fail hold with ideal edges at the clock ports. The block was
  not changed for it, and the integration chapter asks the top for the
  constraints' drive instead.
- No transition of ``scan_en`` is timed in either mode.
- Sign-off's 81.0 mW counts each SRAM twice, 3.0 mW from the fakeram
  Liberty at the bench's activity and 3.0 mW from the configuration, and its
  IR drop analysis feeds each SRAM with 6.0 mW. The integration chapter gives
  both figures, and sign-off was not changed.
