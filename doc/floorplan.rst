Floorplan
=========

The block is a flat strip with its long axis east to west, placed between the
FFT front end on the south and the LDPC decoder on the north. The element port
sits on the south edge, the LLR port on the north edge, and the register,
clock, reset and scan ports on the west edge. Data flows from west to east:
the memory bank takes the elements, the QR unit reads them and writes the R
queues, and the lane zone reads the R queues and sends the LLRs north.

The floorplan is built by ``flow/floorplan.tcl`` from the synthesized netlist
and the settings in ``flow/settings.mk``. Every macro is found by its master and
a pattern on its instance name, and every region below is derived by the
script from the outline. The outline itself was derived from the netlist at
RTL freeze, as described next, and has been fixed since (``CORE_SIZE``).

Outline
-------

At RTL freeze the core area was the area of the standard cells and the macros
divided by the starting utilization of 54%. The cell area is taken after every flip-flop has
been replaced by its scan flop, so that scan does not raise the utilization
after the outline is fixed. The core height is the larger of 94 um and the
height that gives an aspect ratio of 4, rounded up to whole rows of 0.27 um.
The width then follows from the area, rounded up to whole sites of 0.054 um.

The macros' pins lie on M4 tracks only where the macro's origin is a multiple
of the M4 pitch (0.048 um), and that meets the row grid once in eight rows
(2.16 um). The script adds up to seven rows to the core so that the memory bank
can then be flush with the north edge of the core. The die is the core with a
margin of 1.08 um on every side (four rows, 20 sites), which holds the pins.

.. list-table:: Outline at RTL freeze (LANES = 4)
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after scan replacement
     - 11,741.5 um2
   * - macros (six 16.72 x 84.0, two 33.25 x 46.8)
     - 11,539.1 um2
   * - core
     - 411.53 x 104.76 um (388 rows), 43,112 um2, aspect ratio 3.93
   * - die
     - 413.69 x 106.92 um
   * - utilization after taps
     - 54.4%

The outline is now a setting and never grows. Synthesis that keeps every RTL
register and turns constant register bits into constants (see
:doc:`implementation`) gives 11,876.8 um2 of cells after scan replacement,
which fills the fixed core to 54.3% (54.69% with taps), within 1 point of the
starting utilization.

The 94 um minimum holds the two R queues (2 x 46.8 um) in one column and leaves
a tapped band of at least 10 um under the 84 um bank macros. At this size the
aspect ratio sets the height, and the band is 20.76 um.

Regions
-------

The core is cut into four regions from west to east by fixed shares of its
width. The memory bank is never narrower than its three pairs with their halos
(3 x (16.72 + 16 + 16.72 + 2 x 2) = 160.32 um), and what it needs beyond its
share is taken from the lane zone.

.. list-table::
   :header-rows: 1

   * - region
     - share
     - x in the recorded run (um)
     - contents
   * - interface
     - 5%
     - 1.08 to 21.37
     - bus interface, reset synchronizers, scan and clock entry
   * - memory bank
     - 40%
     - 21.37 to 183.67
     - G0 to G3, C0 and C1, input, grid control and DMRS estimator
   * - QR zone
     - 20%
     - 183.67 to 264.82
     - QR unit, R queues Q_A and Q_B at its east end
   * - lane zone
     - 35% less the bank's excess
     - 264.82 to 406.84
     - operand stage, lanes and LLR unit

The regions place the macros and the pins. Standard cells are not fenced, and
the placer puts them next to the macros and pins they connect to.

Memory bank
-----------

The six 256x128 macros stand as three mirrored pairs, G0 and G1, G2 and G3, and
C0 and C1 from west to east. The channel SRAMs are the east pair, next to the
QR unit that reads them. The fakeram pins lie on the macro's west edge on M4,
so a macro may only be R0 or MY. The west macro of each pair is MY and the east
one R0, so both face their pins into the 16 um channel between them, where
their address, data and read registers are placed. The pairs are centred in
thirds of the bank and stand back to back, so the halos close the gaps between
pairs.

All six are flush with the north edge of the core (within one row). The band
below them holds the input registers, the grid control and the DMRS estimator,
next to the element pins on the south edge.

R queues
--------

Q_A and Q_B (64x256) stand in one column at the east end of the QR zone, with a
halo to the lane zone. Both are MY, so their pins face east to the operand
stage. Q_A is at the south edge and Q_B at the north edge, each within eight
rows of it, on the rows where their pins meet the M4 tracks. Their clock and
enable pins lie at the top of the pin edge, so Q_A's face the gap between the
two macros (7.2 um in the recorded run) and stay reachable from the east.

Keep-outs and taps
------------------

Every macro has a halo of 2 um in which no row is kept, so no cell is placed
there. Row segments narrower than 8 um are removed too. That removes the gaps
between two pairs of the bank, which are closed by the halos in the recorded
run but would otherwise hold a strip of cells that no tap reaches well.

Taps (``TAPCELL_ASAP7_75t_L``) stand every 25 um along every row, with the same
cell as an endcap at each end of a row segment, so no cell lies further than
the 30 um that the kit allows from a tap.

Pins
----

Pins are placed by the script, in bus order, spread evenly over their span and
snapped to the tracks of their layer.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span
     - ports, south to north or west to east
   * - west
     - M4
     - the core height less 1 um at each end
     - ``scan_in``, AXI write channels, ``rst_n``, ``clk``, ``aclk``, ``aresetn``, AXI read channels, ``irq``, ``scan_en``, ``scan_out``
   * - south
     - M5
     - the memory bank
     - ``elem_data``, ``elem_valid``, ``elem_first``, ``elem_ready``
   * - north
     - M5
     - the middle half of the lane zone
     - ``llr_data``, ``llr_valid``, ``llr_last``, ``llr_ready``

The edges carry 144 (west), 67 (south) and 99 (north) pins. Signal pins use M4
and M5, and no signal is routed above M7.

Power grid
----------

The grid is built by ``flow/pdn.tcl``. The rails and the M5 and M6 straps are
the platform's, and a mesh of M7 to M9 carries the supply from the block pins,
which are the M9 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     -
     - 0.54
     - 0
   * - M5
     - straps
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - straps
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - mesh
     - 0.544
     - 0.544
     - 10.8
     - 2.7
   * - M8
     - mesh
     - 1.6
     - 1.6
     - 10.8
     - 4.0
   * - M9
     - mesh and block pins
     - 1.6
     - 1.6
     - 21.6
     - 8.0

Vias connect M1 to M2, M2 to M5 and each layer to the next from M5 up. The
kit's rules want a wider via spacing above M6 than pdngen's arrays give, so the
M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias one of
0.114 um. The SRAM supply pins are M4 bars across each macro. The M5 straps of
the core grid cross them and are joined to them by a macro grid of vias only.

The M8 pitch equals the M7 pitch, so that no M7 strap carries current more
than 5.4 um to a via up. The eight SRAMs at 3 mW each draw about a third of
the block's current through the few M7 straps that cross them, and with M8 at
21.6 um the drop on VDD reached 3.13% in the pin channel between the channel
memories. The same routed database with M8 at 10.8 um gave 2.23% on VDD and
1.55% on VSS, and M9 at 10.8 um as well gained only 0.05 points more
(runs/ir_grid_run17.rst). M8 and M9 carry no signal, so the pitch costs no
routing track.

Scan
----

Synthesis maps every flip-flop to ``DFFHQNx1`` to ``x3``, which have scan
twins. The floorplan replaces each one by the ``SDFH`` cell of the same drive
and flavour, under its own name, with its scan enable on ``scan_en``. After
global placement, the chains are stitched by location. Chain 15 holds the
``aclk`` registers, and chains 0 to 14 hold the ``clk`` registers, cut into 15
horizontal bands of equal count. Each chain runs east along the lower half of
its band and back west along the upper half, so that both ends lie near the
scan pins on the west edge. A chain never ends on the first stage of a reset
synchronizer. ``SDFHx1`` has only ``QN``, so every link of a chain inverts.

At RTL freeze the core chains hold 710 or 711 flip-flops and chain 15 holds
240. After the clock tree each chain is linked again leaf by leaf (see
:doc:`implementation`).

Checks
------

The flow stops when a stage finds an illegal macro (outside the core, off the
site rows or the manufacturing grid, overlapping another, not fixed, or other
than R0 or MY) or a supply pin that is not on its net, and the placement stage
stops when a grid does not reach every cell from the block pins.
``scripts/check_floorplan.py`` then holds the placed design and the settings to
the targets of this chapter.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - utilization
     - the setting is 54%, and cells, taps and macros over the core are within 1 point of it at the floorplan
   * - keep-outs
     - no standard cell within the halo of a macro
   * - macros
     - R0 or MY, in their region, the bank flush north, Q_A south and Q_B north, both R queues facing east, each bank pair facing a 16 um channel
   * - pins
     - each port on its edge and within its region's span, signal pins at or below M7, supply pins on M9 only
   * - routing layers
     - signal and clock layers in the settings end at or below M7
   * - scan
     - every scan port present, 16 chains from ``scan_in`` to ``scan_out``, every scan flop in exactly one, chain 15 on ``aclk`` and the rest on ``clk``, core chains balanced within 10%, no chain ending on a synchronizer's first stage
