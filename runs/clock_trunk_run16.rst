Clock trunk, branch balancing and bounded legalisation
=====================================================

Run 15 left four clock faults. The ``clk`` port drove an unbuffered wire to a
root buffer near the middle of the core (449.5 ps of slew at SS at
``clkbuf_0_clk/A``). The builder put the 34 clock gates on a tree of their
own, separate from the free registers, and every gated net got a tree of its
own on top, so the gated leaves came last and 957 delay buffers pulled 533 of
the 620 leaves late. The tree needed 5,082 hold buffers after it, and the
repair at global routing, whose legalisation moved every cell near a new
buffer, cost up to 140 ps in run 14.

Run 16 takes run 15's cloned placement (same netlist, synthesis of
75b677b) and runs the clock tree and routing scripts of 41799dc, then the
finish stage and the sign-off command with ``-j 4``. Its synthesis is the old
one, so the ``rtl`` check still fails on it as in run 15.

Fix
---

``flow/cts.tcl`` now builds a trunk before the builder runs. The stage log::

   clock spine: 7 nets, 6 buffers
   clock tap 0: 2083 registers at 88 19 um
   clock tap 1: 534 registers at 209 38 um
   clock tap 2: 640 registers at 311 73 um
   clock gates: 34 on 12 feeds

The builder then grows a tree below each tap, each gate and the ``aclk``
port only. A first version balanced each branch by its mean leaf and rounded
the buffer count to the nearest whole buffer. Long chains then overshot (the
tap of the memory bank needed 13 buffers and came out 86 ps late), and the
latest leaf, which set the target for the single leaves, lay 60 ps above the
branch means, so 1,132 delay buffers were needed in all. The committed
version balances each branch by its latest leaf against the target of the
built tree, rounds down and measures the delay of a buffer after each round::

   branches: 37, latest leaves 256.0 to 553.6 ps
   branch round 0: 36 branches delayed by 232 buffers, 24.0 ps a buffer, latest leaves 519.3 to 566.5 ps
   branch round 1: 13 branches delayed by 13 buffers, 24.5 ps a buffer, latest leaves 530.2 to 566.5 ps
   clk leaves: 624, mean arrivals 479.3 to 566.5 ps, latest on clknet_leaf_73_clock_tap0_out
   round 0: 428 leaves delayed by 461 buffers, 24.3 ps a buffer, mean arrivals 540.4 to 567.6 ps
   round 1: 13 leaves delayed by 13 buffers, 24.2 ps a buffer, mean arrivals 541.6 to 567.6 ps
   clock delay buffers: 719

The repairs after the tree and at global routing keep 20% margins on slew
and capacitance, and each legalises only new and resized cells with the
others locked. At global routing::

   worst slack max -107.8          (before the repair)
   after the repair, before legalisation:
   worst slack max 10.1
   worst slack min 15.0
   legalising with 86553 cells locked
   total displacement        485.0 u
   max displacement           17.1 u
   worst slack max 9.5
   worst slack min 15.0

Results
-------

.. list-table:: Run 15 against run 16 (same netlist and cloned placement)
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - delay buffers in the ``clk`` tree
     - 957
     - 719 (245 at branches, 474 at leaves)
   * - clock buffers by name, after the tree
     - 1,792
     - 1,524
   * - clock power after the tree, SS, placement estimate, default activity
     - 11.7 mW
     - 10.3 mW
   * - hold buffers after the tree
     - 5,082
     - 2,474
   * - skew by ``make check-layout`` after the tree (placement estimate, platform clock resistance), SS
     - 217.0 ps
     - 99.8 ps
   * - estimate after the tree, setup / hold
     - +10.1 / +7.3 ps
     - +4.2 / +10.0 ps
   * - estimate at global routing before repair, setup / hold
     - -65.1 / -29.8 ps
     - -107.8 / -3.5 ps
   * - legalisation after the repair at global routing
     - 7,067 um in run 14
     - 485 um, at most 17.1 um
   * - estimate at global routing after repair, setup / hold
     - -27.7 / -14.1 ps
     - +9.5 / +15.0 ps
   * - router markers by iteration
     - 28,767 at iteration 0
     - 27,575, 3,820, 2,908, 68, 2, 2, 0
   * - wire
     - 534,064 um
     - 523,865 um, 938,931 vias
   * - clk register skew, SPEF, SS / FF (``make check-layout``)
     - 80.7 / 63.6 ps
     - 73.4 / 78.2 ps
   * - finish stage's own timing, setup / hold
     -
     - -1.7 / -13.5 ps

The sign-off command was run on the routed database without the ECO
(``signoff run ... -D flow=build/flow -j 4``, 100 minutes)::

   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.001671 ns (at least 0), u_lane_zone/lane[0].candidate_lane.
           operand_r11_products[0]$_DFFE_PP_/QN to u_lane_zone/lane[3].candidate_lane.
           stage5_level_product_im[7]$_DFF_P_/D; 2 of 23122 endpoints miss
         fail hold/func/FF: -0.004191 ns (at least 0), u_front_end/noise_measured[27]$_SDFFE_PP0P_/QN
           to u_bus_interface/s_axi_rdata[27]$_SDFFCE_PN0P_/D; 3 of 23122 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 94.74 ps (at most 60), u_front_end/channel_rdata0[102]$_DFFE_PP_/CLK;
           20 of 10977 pins over
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 3.0971 % (at most 3), 21.7 mV at clkbuf_3_7_0_clock_tap0_out (153.414, 63.99)
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row gimhaero_mld:electrical: remove the row
   SIGNOFF FAIL gimhaero_mld (not signed off): 23 passed; failed: ir, electrical, record;
     open: rtl, slack, clocks

.. list-table:: Sign-off, run 15 against run 16
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - setup at SS
     - -60.7 ps, 17 endpoints
     - -1.7 ps, 2 endpoints (lane stage 4)
   * - setup at TT and FF
     - +113.3 and +158.7 ps
     - +108.7 and +157.4 ps
   * - hold at SS, TT and FF
     - -13.0, -0.2 and -8.9 ps
     - +2.9, +0.8 and -4.2 ps (3 endpoints, ``clk`` to ``aclk``)
   * - pins over the 320 ps slew limit at SS
     - 161, at most 449.5 ps
     - 0, at most 292.8 ps
   * - clock-pin slew at TT
     - 97.5 ps, 22 pins
     - 94.7 ps, 20 pins
   * - port register skew, ``clk`` at SS
     - passes
     - 20.3 ps against 47.1 ps
   * - static IR drop, worst rail
     - 2.89% (VDD)
     - 3.10% (VDD), over the limit
   * - power at the workload, TT
     - 81.0 mW, 10.6 mW of it in the clock
     - 79.4 mW, 9.0 mW of it in the clock
   * - ``rtl``
     - 2,455 registers differ
     - 2,453 (same synthesis)
   * - other checks
     - pass
     - design, size, structure, crossings, coverage, placement, grid, lvs,
       drc, bench, power, equiv, gatesim, mutants, macros, parasitics,
       corners, routing, sdc, constrained, exceptions and goals pass

The own checks on the final database all pass: floorplan and scan (15 core
chains of 710 or 711 flops and 240), scan shift, the four-state reset
simulation on the final and synthesized netlists, and ``make check-layout``
(utilisation 56.21%, SLVT 13.3%, operand fanout 24 at most, skew above,
lane stage 4 at -1.7 ps and the other stages at +17.5 ps or more).

The clock power is read by ``report_power`` at SS on the database after the
tree with the default activity of OpenSTA, and the buffer count by instance
name, both in a scratch session. They compare the two trees only.

What is left
------------

- The clock-pin slew at TT is the same fault as in run 15. The leaf
  ``clknet_leaf_73_clock_tap0_out`` (21 sinks) has its driver east of the
  channel memory ``u_bank1`` and its registers (``channel_rdata0``) in the
  pin channel west of it, and the buffer above it drives 15 loads over about
  70 um, so the leaf driver's input reaches 122 ps at SS. The builder's tree
  of the memory bank zone needs buffering of its long wires or smaller taps,
  one a channel.
- The IR drop rose above the limit at the same place as run 15's worst drop
  (the pin channel between the two channel memories, 2.89% there in run 15),
  where the tree of the memory bank zone now puts a level-3 buffer. The grid
  in that channel, or the placement of the clock buffers in it, is the work.
- The two setup and three hold misses are within 5 ps. The ECO, which did
  not run in this run (``FINISH_FROM = route`` at 41799dc), was run on its
  routed database afterwards, and the sign-off timing checks then passed
  every setup and hold item (``runs/eco_route.rst``).
- The ``rtl`` failure is that of the old synthesis, which this run reuses.
  Synthesis with every register kept was checked on its floorplan database
  only.
- ``record`` failed because the recorded figures are run 15's; this run was
  not recorded.
- Balancing still needs 474 buffers at the leaves, because the builder's
  trees in the memory bank zone spread their leaves by up to 60 ps.
- The branch and leaf balancing loops in ``flow/cts.tcl`` repeat one shape
  and could share a procedure.
