Operand cloning and the clock trees
===================================

Runs 12 and 13 take the placed four-lane block of run 11 (the same RTL and
placement, which repeat exactly on 4 threads: WNS +22.1 ps, TNS 0) through
``flow/clone.tcl`` and ``flow/cts.tcl``. Run 12 was the first pass, run 13
the pass with the fixes below. Figures are at SS with placement parasitics,
clock wires estimated on M5.

Cloning
-------

Of the 770 operand registers, 62 had more than 24 loads at placement, at most
73 (an ``operand_r11_products`` bit, which feeds the threshold comparisons of
all four lanes). They received 76 copies.

The first pass of run 12 left WNS at -38.9 ps, against +22.1 ps before. The
worst path started at a copy::

   13   21.1  197.6  150.6  150.6 v u_lane_zone/lane[0].candidate_lane.operand_r11_products[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   ...
                             -38.9   slack (VIOLATED)

Each copy is a one-drive flop driving a dozen loads over two lanes, which the
buffer trees of placement had hidden. The clone stage now sizes the copies
and their drivers with ``repair_timing`` on placed timing, which gave +9.8 ps
and TNS 0.

Three faults of the first version were found by reading the chains and the
clone record, and by the layout checks:

* the next link of a scan chain was counted as a load and moved to a copy, so
  the chain walk after the tree stopped at the cloned register (chains 1, 4,
  5 and 6 of 711 flops were read as 323, 403, 301 and 305);
* a copy took its original's scan input, which added a second scan load to
  the register ahead of it in the chain, so one register ended with 25 loads
  although the record said 24;
* a copy's output net had the copy's own name, and a SPEF then reads the net's
  nodes (``name:0``) as pins of the instance, so 76 nets would lose their
  parasitics.

In run 13 the scan link stays with the original and counts against its limit,
a copy takes its scan input from its own data input (so it follows the
original whenever ``scan_en`` is low and loads no chain), and its net is named
``<copy>_q``. The largest fanout after cloning is 24.

Clock trees
-----------

The tree builder gave ``clk`` a mean insertion delay of about 425 ps more
than ``aclk``::

   clk minus aclk mean insertion: 424.7 ps
   aclk delay buffers: 21, gap -73.0 ps, 23.7 ps a buffer
   aclk delay buffers: 18, gap -0.6 ps, 24.1 ps a buffer

The first version added buffers one at a time with an estimate and a mean
latency measurement after each, which took minutes a buffer. A second one
guessed the count from the first buffer's delay (15 ps) and overshot to
-242 ps, because the first buffer also took over the root net's wire. The
script now corrects the count from the measured mean delay of the chain, and
18 buffers leave -0.6 ps.

With the chains as placement stitched them, the hold repair after the tree
found 4,962 endpoints and inserted 10,098 buffers, most of them on scan links
between flops on different clock subtrees (worst -123 ps at an ``SI`` pin of
the DMRS generator). Linking each chain again leaf by leaf left 2,399
endpoints, and the database keeps 2,179 hold buffers, 649 of them on scan
inputs and 432 on data inputs.

.. list-table:: After the tree and its repair
   :header-rows: 1

   * - quantity
     - run 12, chains as placed
     - run 13
   * - setup WNS / TNS at SS
     - +11.6 ps / 0
     - +12.3 ps / 0
   * - hold WNS (both corners)
     - not recorded
     - +5.7 ps
   * - hold endpoints before repair
     - 4,962
     - 2,399

The ``clk`` registers spread over 517 to 624 ps with clock wires estimated on
M5, and over 529 to 772 ps with the platform's average clock resistance.
Either is above the 80 ps skew limit. The latest group is the DMRS
estimator's gated tree, whose 1,100 sinks lie in the channels of the memory
bank with an average sink wire of 114 um. ``-balance_levels`` changed
nothing. The skew is judged on the routed layout in the sign-off record.
