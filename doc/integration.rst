Integration
===========

Gimhaero-MLD is delivered as a hardened flat block of 413.694 x 106.92 um
for the modem top, one instance for each sidelink component carrier. This
chapter gives what the top must provide and what it receives. Every figure is
from the routed layout of run 39 (release 1.2), and the run record of the hand-off views
shows how each was obtained. Figures that rest on the SRAMs' typical timing
view, derated by 10% each way at both corners, or on their power figure of
3 mW are marked as estimates.

Clocks
------

``clk`` runs at 1.0625 GHz (941.176 ps) or slower. ``aclk`` is ``clk`` divided
by two at the top, so each rising edge of ``aclk`` coincides with every other
rising edge of ``clk``. The block times every path between the two clocks as
a single-cycle path of ``clk``, so the clocks must never be asynchronous.

The two clock ports are reached through separate branches of the top's tree,
and their edges must arrive at the ports at most 20 ps apart at every corner.
The block's trees start at their own ports and cannot see that offset, so the
paths between the two clocks are timed with 20 ps more uncertainty than the
paths within one clock: 48 ps for setup and 28 ps for hold, against 28 ps and
8 ps.

The block's constraints drive every input, the clock ports included, with a
``BUFx2_ASAP7_75t_R``. The ``clk`` pin drives one ``BUFx12f`` beside it and
takes 2.50 fF at SS (2.96 fF at FF), so the drive moves the ``clk`` tree by
14.3 ps at SS. The ``aclk`` pin takes 0.83 fF at SS. The insertion delays
below are the mean arrivals at the registers of each tree, with the
constraints' drive and from an ideal edge at the port.

.. list-table:: Mean register arrival in ps (run 39)
   :header-rows: 1

   * - clock
     - drive at the port
     - SS
     - FF
   * - ``clk``
     - ``BUFx2_ASAP7_75t_R``
     - 412.9
     - 255.7
   * - ``aclk``
     - ``BUFx2_ASAP7_75t_R``
     - 410.9
     - 239.2
   * - ``clk``
     - ideal edge
     - 398.6
     - 249.0
   * - ``aclk``
     - ideal edge
     - 404.8
     - 236.4

Release 1.2 keeps the clock structure of release 1.1 on a new layout: with
the drive, ``clk`` reaches its registers 11.9 ps earlier at SS and 7.0 ps
earlier at FF than in release 1.1 (424.8 and 262.7 ps, run 35), and ``aclk``
17.9 and 10.7 ps earlier (428.8 and 249.9 ps). A top balanced to an earlier
release's arrivals must be balanced again.

The paths between the two clocks are closed for the constraints' drive and
for an ideal edge at both ports. The hold slack from ``aclk`` to ``clk`` is
the smallest at FF: +12.6 ps with the drive, against +17.6 ps with an ideal
edge (+77.7 and +88.7 ps at SS). A driver other than the constraints'
``BUFx2_ASAP7_75t_R`` moves the ``clk`` and ``aclk`` registers against each
other, so a top that drives the clock ports otherwise, or from far away,
must time the crossings again flat with its own drive.

.. list-table:: Worst register paths between the clocks in ps (run 39)
   :header-rows: 1

   * - paths
     - drive at the ports
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``clk`` to ``aclk``
     - ``BUFx2_ASAP7_75t_R``
     - +136.3
     - +76.4
     - +463.3
     - +26.6
   * - ``aclk`` to ``clk``
     - ``BUFx2_ASAP7_75t_R``
     - +102.4
     - +77.7
     - +450.6
     - +12.6
   * - ``clk`` to ``aclk``
     - ideal edge
     - +147.3
     - +70.9
     - +468.3
     - +23.8
   * - ``aclk`` to ``clk``
     - ideal edge
     - +97.0
     - +88.7
     - +447.8
     - +17.6

Resets
------

``rst_n`` (``clk``) and ``aresetn`` (``aclk``) are active low. Each is passed
through two flip-flops of its own clock, so it may come from any source, and
it is both asserted and released on that clock. A pulse must last at least
three cycles of its own clock, and both resets must be applied after
power-up. A reset of one domain alone is described in :doc:`interface`
(sections Core reset alone and Bus reset alone). No port completes a transfer
while the logic behind it is in reset.

The ports are judged from cycle 6, the first cycle in which both domains have
been reset after power-up (:doc:`verification`). Before it, the output buffer
and the bus interface may still show a valid entry.

Ports
-----

Every input is taken into a register or a short path to one, and every output
comes from a register. The budgets are external delays, minimum 0 ps, counted
from the mean clock arrival at the block's registers, so the top's tree must
clock its own registers together with the block's (table above). Each budget
applies to both directions of a handshake. The budgets assume a
``BUFx2_ASAP7_75t_R`` on every input and 4 fF on every output.

.. list-table:: Ports by edge and their budgets
   :header-rows: 1

   * - edge and layer
     - ports
     - clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - west, M4 (144 pins)
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 470.6
     - 5000
   * -
     - ``scan_in[15]``, ``scan_out[15]``
     - ``aclk``
     - 941.2
     - 5000
   * -
     - ``s_axi_*`` write channels, read channels, ``irq``
     - ``aclk``
     - 750
     - 750
   * -
     - ``rst_n``
     - ``clk``
     - 470.6
     - 5000
   * -
     - ``aresetn``
     - ``aclk``
     - 941.2
     - 5000
   * -
     - ``clk``, ``aclk``
     - clocks
     -
     -
   * -
     - ``scan_en``
     - none
     - held at 0
     - held at 1
   * - south, M5 (67 pins)
     - ``elem_data``, ``elem_valid``, ``elem_first``, ``elem_ready``
     - ``clk``
     - 425
     - 425
   * - north, M5 (99 pins)
     - ``llr_data``, ``llr_valid``, ``llr_last``, ``llr_ready``
     - ``clk``
     - 470
     - 470

The west edge holds, from south to north, ``scan_in``, the AXI write
channels, ``rst_n``, ``clk``, ``aclk``, ``aresetn``, the AXI read channels,
``irq``, ``scan_en`` and ``scan_out``, each bus in bit order. The element pins
lie under the memory bank and the LLR pins over the middle half of the lane
zone (:doc:`floorplan`). Address bits 1:0 of both AXI address channels are
unread, and bit 0 of ``s_axi_bresp`` and ``s_axi_rresp`` is constant, so these
pins are not timed.

The block's own port slack at the worst port of each interface, with the
SPEF and one corner a session, is given below with the slack that the top
reads from the Liberty views for the same budgets, its registers clocked at
the block's mean register arrival. At SS the views read the inputs up to
75 ps better for setup, the outputs up to 13 ps worse for setup, and every
port up to 243 ps better for hold, mainly because the block counts each
budget from the derated arrival of the register nearest the mean rather than
from the mean itself. The block's figures are the ones to meet.

.. list-table:: Worst port slack in ps, setup / hold (run 39)
   :header-rows: 1

   * - interface
     - block SS
     - views SS
     - block FF
     - views FF
   * - element inputs
     - 52.6 / 35.0
     - 122.3 / 88.9
     - 257.4 / 15.3
     - 291.4 / 46.8
   * - ``elem_ready``
     - 151.6 / 222.6
     - 157.8 / 321.6
     - 301.8 / 104.6
     - 305.2 / 173.3
   * - ``llr_ready``
     - 21.3 / 54.1
     - 94.6 / 106.6
     - 176.1 / 18.5
     - 217.8 / 52.5
   * - LLR outputs
     - 139.6 / 84.2
     - 135.2 / 113.5
     - 285.4 / 41.2
     - 283.7 / 55.1
   * - register inputs
     - 482.9 / 47.6
     - 557.9 / 96.9
     - 783.7 / 15.4
     - 824.6 / 42.8
   * - register outputs and ``irq``
     - 717.9 / 99.1
     - 720.5 / 126.2
     - 875.1 / 46.6
     - 878.9 / 60.1

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS`` (1.6 um wide,
21.6 um pitch), and signals use M7 and below. The IR drop analysis feeds each
rail at points on every second of its M9 straps in two rows, as from a bump
array of about 50 um pitch, with the two rails one strap apart.

.. list-table:: Feed points of the IR drop analysis (um)
   :header-rows: 1

   * - rail
     - x
     - y
   * - ``VDD`` (20 points)
     - 12.28 + 43.2 k, k = 0 to 9
     - 26.50 and 79.40
   * - ``VSS`` (18 points)
     - 30.68 + 43.2 k, k = 0 to 8
     - 26.50 and 79.40

.. list-table:: Static drop from the feed points at TT (run 39, estimates)
   :header-rows: 1

   * - rail
     - worst drop
     - at
     - left of the 3% for the top
   * - ``VDD``
     - 2.11% (14.8 mV)
     - ``clkbuf_4_14__f_clock_tap0_out`` (153.41, 64.53)
     - 0.89% (6.2 mV)
   * - ``VSS``
     - 1.42% (10.0 mV)
     - ``clkbuf_1_0_0_clock_tap0_out`` (54.38, 50.76)
     - 1.58% (11.0 mV)

The drop of the top's grid and bumps up to the feed points is not included.
Sign-off gives the block 78.5 mW at TT on the bench's sustained workload (run
``test=workload``). Of this, 30.6 mW is the standard cells (7.5 mW of them
in the clock trees) and 47.9 mW the
eight SRAMs, which are counted twice: 23.9 mW from the platform's fakeram
Liberty at the bench's activity and 24.0 mW from the 3 mW each of the sign-off
configuration. With each SRAM counted once at 3 mW, the block takes about 55
mW. The drop analysis feeds each SRAM with the same 6.0 mW, so the drops above
are on the safe side. The SRAMs have no power view of their own, so the power
and both drops are estimates. The activity comes from a simulation without
cell delays and leaves out glitches.

Scan
----

The block has 16 scan chains, shifted at 100 MHz with both clocks in phase
(``shift`` mode, 10 ns). ``SDFHx1`` has only ``QN``, so every link of a chain
inverts.

.. list-table:: Scan chains (run 39)
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
     - registers
   * - 0 to 14
     - ``clk``
     - 728 to 771
     - the core, in 15 horizontal bands, with the operand register copies behind their originals
   * - 15
     - ``aclk``
     - 239
     - the bus interface

``scan_en`` selects the scan input of every scan flop and opens every clock
gate. Each mode holds it by case analysis (0 in ``func``, 1 in ``shift``), so
no transition of ``scan_en`` is timed, and the top must change it only while
both clocks are stopped. Its pin takes 7.4 fF at SS.

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``build/flow/views``, and ``make top-check`` reads them as the top would.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``gimhaero_mld.gds``
     - routed and filled layout, in which the eight SRAM cells are empty, because the platform's fakeram has no layout
   * - ``gimhaero_mld.lef``
     - abstract: every signal pin on its edge and layer, supply pins on M9, and obstructions on M1 to M9 from the west edge to the east end of the core (412.614 um)
   * - ``gimhaero_mld.v``
     - netlist without fill and tap cells
   * - ``gimhaero_mld.spef``
     - parasitics of the final stage, for SS and FF alike, because the platform's extraction rules hold a single process corner
   * - ``gimhaero_mld_func.sdc``, ``gimhaero_mld_shift.sdc``
     - the block's constraints of each mode, written with the routed trees and the SPEF, the budgets referred to the register nearest the mean arrival
   * - ``gimhaero_mld_slow.lib``, ``gimhaero_mld_fast.lib``
     - timing models in ``func`` at SS and FF, each written in a session of its own from the constraints without their driving cells
   * - ``gimhaero_mld_slow.lane_slack.csv``, ``gimhaero_mld_fast.lane_slack.csv``
     - worst setup and hold slack of each lane stage and its number of endpoints
   * - ``gimhaero_mld.clones.csv``
     - every operand register with its loads before cloning, its copies and the loads of each driver after cloning and in the final database
   * - ``gimhaero_mld_slow.arrivals.csv``, ``gimhaero_mld_fast.arrivals.csv``
     - mean register arrival of each clock and the worst paths between the clocks, with an ideal edge and with the constraints' drive at the clock ports

The Liberty models take the clock tree as a path from the clock pin, with a
minimum and maximum of 366.1 and 436.4 ps for a rising edge of ``clk`` at
SS (222.3 and 281.8 ps at FF), from an ideal edge (379.7 and 452.2 ps at SS
in release 1.1). With ideal clocks OpenSTA takes these
paths off the model's arcs. Setup and hold constraints are scalars taken at
an ideal input edge.

What was run
------------

.. list-table::
   :header-rows: 1

   * - figures
     - source (run 39)
   * - insertion delays, crossing slack
     - ``make handoff`` (``flow/views.tcl``), with the SPEF, one corner a session
   * - the block's port slack
     - ``scripts/port_timing.tcl`` as ``make top-check`` runs it, with the SPEF, one corner a session
   * - the views' port slack, pins and obstructions of the LEF
     - ``flow/top_check.tcl`` as ``make top-check`` runs it
   * - lane slack by stage, clone record
     - ``make handoff`` (``scripts/lane_slack.tcl``, ``scripts/clone_record.py``)
   * - IR drop, power
     - sign-off, ``ir`` and ``power`` checks
   * - scan chain lengths
     - the chain trace of ``tests/gate/scan_shift.py`` on the final netlist, without the simulation

In run 15 no worst path behind a timing figure of this chapter started or
ended at an SRAM, so none rested on the SRAMs' derated typical view. The
endpoints of the worst paths of runs 18, 21, 22, 29, 35 and 39 were not read again. Not run:
timing of a top with both netlists and the SPEF (flat), routing of a top with
the LEF, extraction with separate SS and FF rules, a timing model of
``shift``, dynamic IR drop, and power at SS and FF. The LEF carries no
antenna data.
