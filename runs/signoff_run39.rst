Runs 37 to 39: the start bound at the port, stitched operand copies, release 1.2
===============================================================================

Release 1.2 repairs two faults of release 1.1 in one new layout. A slot's
first RE that had been taken still counted as a pending start while it
waited in the input buffer for its context or the estimator, so a bus reset
in that wait dropped the slot without an error, and ``STATUS.START_PENDING``
stayed high, so the next start was refused. And the clone stage connected
each operand register copy's ``SI`` to its own ``D`` net, so no chain
shifted the copies and the lane inputs that they drive were set by no
pattern.

Run 37: the start bound at the transfer edge
--------------------------------------------

The first repair (037a0b3) bound the start at the edge at which the first
RE is transferred, with ``elem_first`` in the enable of the bound set, the
port count and ``start_pending``. Placement alone in a working folder gave::

   worst slack max -5.1
   tns max -41.3

   Startpoint: elem_first (input port clocked by clk)
   Endpoint: u_front_end/u_slot_control.bound_noise_override[7]$_SDFFE_PP0P_
        425.0  425.0 ^ input external delay
        124.5  663.8 ^ u_front_end/_27732_/Y (AND3x1_ASAP7_75t_R)
               894.2   data arrival time
                -5.1   slack (VIOLATED)

The same flow on the release 1.1 RTL placed at +18.4 ps. 5da4937 decides
the RE in the cycle after its transfer from registers alone (``fresh``,
``fresh_first``, ``fresh_opener``), so no port input reaches the wide
enables, and run 39 placed at +35.0 ps.

Run 38: operand copies in the scan chains
-----------------------------------------

Synthesis to the tree stage of the release 1.1 RTL in a working folder, with
the clone stage changed in two ways:

- Each copy on its original's ``SI`` net: the clone stage counted the extra
  scan links (65 copies, at most 24 loads), and ``scan_shift.py`` passed on
  its netlist. The tree stage then linked the chains again leaf by leaf,
  and ``scripts/check_fanout.py`` on ``cts.odb`` read
  ``FAIL u_lane_zone/operand_stage.order_r11\[3\]$_DFF_P_ drives 26 loads``,
  because the register now fed an original and its copies.
- Each copy stitched into the chain behind its original (4fd4b34): 51
  registers cloned into 64 copies, at most 24 loads on ``clone.odb`` and on
  ``cts.odb``, core chains of 720 to 754 flops, and ``scan_shift.py``
  passed on both netlists. ``tests/gate/run_demos.py`` on the clone
  netlist passed 8 of 8, among them a copy with its ``SI`` on its own ``D``
  net, which the scan-shift check fails as it should.
- On the netlist of the release 1.1 clone stage on the same placement,
  whose copies take their ``SI`` from their own ``D``, the scan-shift check
  fails with 64 lines of the form ``FAIL copy ... differs from ... at SI``.

Run 39: make signoff of 4fd4b34
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty
build folder and an empty HOME, 17:42 to 20:20 UTC on 23 December (2 h 38
min). A local ``.ci/run`` (18 min) and ``make top-check`` ran beside it.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
   * - synthesis (83,689 cells)
     - 17:44
   * - placement (+35.0 ps), cloning (58 registers, 69 copies, +12.8 ps)
     - 18:01, 18:03
   * - clock tree (+2.4 ps, hold +9.0 ps, 603 clk delay buffers, 13 on aclk)
     - 18:09
   * - global route (+9.7 ps, hold +12.8 ps), detailed route (0 violations)
     - 18:19, 18:45
   * - ECO (one round of repair, the second clean)
     - 19:20
   * - finish, GDS, hand-off views
     - 19:29, 19:32, 19:43
   * - sign-off command (28 min)
     - 20:11
   * - own checks, end (exit status 0)
     - 20:20

The ECO's first round read the routed database at -24.5 ps of setup at SS
(40 endpoints) and -7.9 ps of hold at FF (2 endpoints), clk registers at
416.4 to 486.5 ps at SS (skew 70.2 ps), and 4 shift-mode hold endpoints.
The leaf balance changed 4 buffers on 4 leaves, ``repair_design`` put 1
buffer on 4 nets, and hold took 6 and then 15 buffers. Its router stopped
once on a scan input without an access point (``DRT-1231``) and was started
again with that net drawn again. The second round read::

   setup func slow: worst 5.5 ps, 0 endpoints below zero
   hold func slow: worst 22.1 ps, 0 endpoints below zero
   hold func fast: worst 5.3 ps, 0 endpoints below zero
   round 2: clk registers at 416.4 to 474.6 ps at SS, skew 58.2 ps; 0 failing endpoints and electrical violations in all

The sign-off command gave::

   PASS  slack        36 of 36 items passed, 581 s
   PASS  power        4 of 4 items passed, 1012 s
   PASS  equiv        6 of 6 items passed, 1105 s
   PASS  ir           2 of 2 items passed, 1483 s
   PASS  gatesim      24 of 24 items passed, 1494 s
   PASS  drc          3 of 3 items passed, 1666 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS gimhaero_mld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(excerpt; every one of the 28 checks passed). Its figures: power 78.53 mW
(clock 7.51 mW, SRAMs 47.91 mW), setup +5.5 ps at SS, hold +22.1 ps at SS
and +5.3 ps at FF, clock skew 55.0 ps, port register skew 17.0 ps (clk) and 3.4 ps (aclk) at SS,
clock-pin slew 39.6 ps, IR drop 2.11% on VDD and 1.42% on VSS, 557,852 um
of wire, cell area 12,716.4 um2, 47,606 timed endpoints. ``runs/signoff.csv``
is the record that it wrote.

The own checks passed: floorplan (54.9%, 11,171 of 11,171 scan flops
stitched), layout (56.64% final, SLVT 14.9%, operand fanout at most 24 on
840 registers and 69 copies, clk skew 58.2 ps at SS and 55.0 ps at FF, aclk
7.0 ps at FF, lane stages all positive with stage 4 lowest at +5.5 ps),
scan shift (16 chains, core chains of 728 to 771 flops, 5.9% apart, 0 wrong
or unknown bits) and reset X on the final and the synthesized netlist.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 35 (release 1.1)
     - run 39 (release 1.2)
     - target of release 1.1
   * - block power as sign-off counts it
     - 78.48 mW
     - 78.53 mW
     - at most 79.0 mW (goal): met
   * - clock trees, TT, workload
     - 7.64 mW
     - 7.51 mW
     - at most 8.0 mW: met
   * - clk mean register arrival at SS, ideal edge, extracted
     - 410.3 ps
     - 398.6 ps
     - at most 400 ps: met
   * - clock delay buffers after the ECO, both clocks
     - 878 (864 clk, 14 aclk)
     - 616 (603 clk, 13 aclk)
     - at most 150: missed
   * - clk register skew at SS before the ECO, extracted
     - 66.3 ps
     - 70.2 ps
     - at most 80 ps: met
   * - clk register skew at SS and FF, final
     - 59.4, 63.8 ps
     - 58.2, 55.0 ps
     - at most 50 ps: missed
   * - setup slack at SS
     - +3.3 ps
     - +5.5 ps
     - at least +5 ps: met
   * - hold slack at SS and FF
     - +11.6, +3.2 ps
     - +22.1, +5.3 ps
     - at least +10 and +5 ps: met
   * - hold buffers (SRAM inputs, scan links at leaf changes, within a leaf, port paths, other)
     - 5,050 (2,047, 924, 148, 256, 1,675)
     - 4,631 (1,953, 768, 128, 263, 1,519)
     - counted
   * - operand copies
     - 64 of 51 registers, outside the chains
     - 69 of 58 registers, in the chains
     -
   * - synthesized cells
     - 83,172
     - 83,689
     -

Power is 0.05 mW above release 1.1's: the front end has 129 more flops
(port count, bound set and opener flags), and the lane zone mapped to 167
more cells, although its RTL did not change (the synthesis of one unit
follows the elaboration order of the whole design). The setup and hold
targets are met because the ECO now aims 5 ps above zero. The routed skew
before the ECO is 3.9 ps higher than run 35's, and the other figures of
release 1.1 are at least as good, except that the clock-pin slew at TT
rose from 35.1 to 39.6 ps (limit 60 ps), the cell area by 34 um2 and the
wire by 5,612 um. Only one build of 4fd4b34 was made, so
repeatability was not checked for this release.

The layout picture is ``runs/route_run39.png`` (the finish stage's) and the
clock structure of the final database is ``runs/clock_tree_run39.png``
(``scripts/clock_picture.tcl``).
