Clock skew of run 21, and the ECO's clock leaf balance
======================================================

Run 21 passed the sign-off command, and the project's own skew check
(``scripts/check_skew.tcl``) failed at the slow corner::

   FAIL clk register skew 97.5 ps at the slow corner, limit 80 ps

The specification allows 80 ps of skew. Run 18 had 60.6 ps. This record
reads run 21's databases to find where the spread came from, and tries the
fix of 57becc0 on run 21's routed database.

What was read
-------------

The clock arrival of every ``clk`` register at the slow corner, with the
chain of clock cells above it, was written from two of run 21's databases
with propagated clocks:

- ``cts.odb``, after the tree and its repair, on the placement estimate with
  clock wires on M5 (``set_wire_rc -clock -layer M5``), as the tree stage
  balances them;
- ``final.odb`` with ``final.spef``, as the own check reads it.

The scripts were ad hoc OpenROAD sessions on these files and are not kept.

.. list-table:: clk register arrivals by branch, slow corner (ps)
   :header-rows: 1

   * - branch (tap or clock gate below the spine)
     - registers
     - after the tree, estimate
     - after routing, extracted
     - mean change
   * - all
     - 10,867
     - 527.7 to 571.3 (43.6)
     - 505.5 to 603.0 (97.5)
     - -14.7
   * - QR unit, input gate ``u_qr_unit/u_gate_input``
     - 195
     - 553.5 to 566.4
     - 565.3 to 603.0
     - +22.0
   * - QR unit, engine 0 gates (three)
     - 384
     - 557.0 to 563.8
     - 563.7 to 576.5
     - +9.2
   * - free registers of the interface and bank (``clock_tap0``)
     - 2,106
     - 539.3 to 569.9
     - 513.6 to 586.4
     - -19.2
   * - free registers of the QR zone (``clock_tap1``)
     - 480
     - 527.7 to 570.4
     - 505.5 to 550.2
     - -20.5
   * - free registers of the lane zone (``clock_tap2``)
     - 682
     - 539.4 to 569.2
     - 520.7 to 552.9
     - -16.3
   * - DMRS estimator gate
     - 1,098
     - 543.6 to 571.1
     - 517.4 to 565.3
     - -14.4
   * - lane gate (four lanes)
     - 3,163
     - 543.1 to 570.1
     - 525.3 to 559.5
     - -15.0
   * - the other 28 gates (lanes, QR fields and engines 1 to 3)
     - 2,759
     - 543.8 to 571.3
     - 522.2 to 564.5
     - -21.4 to +9.7 by gate

The registers are those of ``clk`` without the clock gates and the SRAMs.

Most branches came 10 to 20 ps earlier on the extracted wires than on the
estimate. The QR unit's input gate and engine 0 came later, and so did a few
leaves of ``clock_tap0`` (up to 586.4 ps). Within the input gate's branch
the registers spread over 37.7 ps, against 12.9 on the estimate.

The latest register, ``u_qr_unit/h_held[69]``, by stage (arrival at the
cell's input, slow corner, ps):

.. list-table::
   :header-rows: 1

   * - cell
     - estimate
     - extracted
   * - ``clock_spine2`` (after ``clock_root``, spine 0 and 1)
     - 135.4
     - 127.1
   * - ``clock_feed1`` and 8 branch delay buffers
     - 172.2
     - 176.9
   * - ``u_qr_unit/u_gate_input.u_icg`` at (152.9, 26.5) um
     - 403.3
     - 411.2
   * - ``clkbuf_0_u_qr_unit/clk_input``
     - 437.0
     - 444.7
   * - ``clkbuf_2_3_0_u_qr_unit/clk_input`` at (178.2, 18.9) um
     - 474.0
     - 490.7
   * - ``clkbuf_4_12__f_u_qr_unit/clk_input`` at (192.3, 23.8) um
     - 510.1
     - 540.4
   * - ``clock_delay902``, a leaf delay buffer for 15 registers
     - 533.4
     - 568.0
   * - the register's clock pin
     - 566.2
     - 603.0

The two wires below the gate's first buffer took 6.7 and 6.1 ps on the
estimate and 15.6 and 16.3 ps extracted. In the routed DEF the net
``clknet_2_3_0_u_qr_unit/clk_input`` has 60.6 um of wire (34.9 on M5, 18.6
on M6, 6.6 on M4) for a driver at (178.2, 18.9) um and loads between x = 158
and 192 um: it runs down to y = 1.1 um, along the core's south edge on M6 and
up again. ``clknet_0_u_qr_unit/clk_input`` has 36.4 um, 26.7 of them on M4.
The earliest register, ``u_front_end/channel_rdata1[66]`` behind
``clock_tap1``, saw its wires 3 to 5 ps faster than estimated.

Cause: the tree is balanced on an estimate of its wires, and routing drew
some upper nets of the gated QR subtree round by the core's edge and on M4,
while most other branches routed shorter than estimated. The leaves that the
tree's leaf balancing had delayed because they were early on the estimate
(``clock_delay893`` to ``clock_delay903`` behind the QR input gate) were
among the latest after routing. Why run 21's router drew these nets longer
than run 18's was not found.

Fix: clock leaves balanced on the extracted wires
-------------------------------------------------

57becc0 adds a step to the ECO, before its timing repair, on the extracted
arrivals at the slow corner. The leaves are brought into a window of 60 ps
(``ECO_CLOCK_WINDOW_PS``), which leaves 20 ps of the limit for the nets that
are drawn again. A leaf whose latest register lies above the window loses
leaf delay buffers of the tree's balancing ahead of its registers (each
saving the delay from its input to the registers, less 5 ps for the load that
the driver above then takes); a leaf whose earliest register lies below it
gets ``BUFx8`` delay buffers (25 ps each, ``ECO_CLOCK_STEP_PS``; the tree's
balancing measured 24.4 ps a buffer in run 21). A delay buffer whose input
also feeds an SRAM's clock buffer is kept, so that the SRAM stays clocked
with its registers. The window stands where the fewest buffers change.

Trial on run 21's routed database
---------------------------------

The ECO of 57becc0 was run on a copy of run 21's ``route.odb`` (8 threads).
Its clock step read::

   clk leaves: 653, registers at 505.5 to 602.9 ps, skew 97.4 ps
   clk window 514.3 to 574.3 ps: 19 buffers to change on 19 leaves, 0 leaves left outside
   clk leaf delay buffers removed: 13, added: 6

The 13 removed buffers were ``clock_delay345``, ``347``, ``353``, ``870``,
``893`` to ``896``, ``899`` to ``902`` and ``941``; the 6 added buffers went
ahead of six leaves at 505.5 to 515.5 ps (two of ``clock_tap1``, four of
leaf delay chains). The repair then resized 24 cells (4 up, 20 threshold
swaps) and added 6 hold buffers, as in run 21's own ECO. 315 cells changed
(281 of them registers moved to another clock net) and 733 nets were drawn
again. The router went from 2,297 markers to 0 in six iterations of its
first round (20 minutes); the stage took 41 minutes. After the ECO, on its
own extraction::

   after the ECO:
   worst slack max 3.8
   worst slack min 4.5
   tns max 0.0
   clk registers after the ECO: 514.6 to 577.4 ps, skew 62.9 ps

.. list-table:: ECOs on run 21's routed database
   :header-rows: 1

   * - ECO
     - clk register skew, slow corner
     - setup and hold after the ECO (its own report)
   * - run 21's (42f0abe)
     - 97.5 ps (own check, after fill)
     - +3.8 / +3.4 ps
   * - 57becc0's, on a copy
     - 62.9 ps (the ECO's report)
     - +3.8 / +4.5 ps

The trial database was not filled, and neither the own check nor the
sign-off command read it; the figure is the ECO's own report, read at both
corners from the same extraction as the finish stage uses.

Run 22 is ``make signoff`` from a clean checkout of 57becc0
(``runs/signoff_run22.rst``).
