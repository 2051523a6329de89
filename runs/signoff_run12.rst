Sign-off of the first routed block
==================================

Run 12 is the first pass of the four-lane block through every stage to GDS.
The RTL is that of commit 75b677b, frozen since. Synthesis, floorplan, power
grid and placement are those of run 11. The clone and clock-tree stages are
earlier versions of the committed scripts (``runs/clone_and_tree.rst``), and
routing is ``flow/route.tcl`` as committed in ef2a692 with 8 threads. The ECO
stage did not exist yet, so fill, extraction and reports ran on the routed
database. Two faults of those earlier scripts were mended on the final
database by a one-off rename before the sign-off run: 76 copy nets and 18
``aclk`` delay nets had the names of instances, which Yosys refuses
(``Cannot add cell `\aclk_delay0' because a signal with the same name was
already created``) and which a SPEF reads as pins. The committed clone and
clock-tree scripts and ``flow/finish.tcl`` now name them apart.

The whole sign-off then ran with ``signoff run signoff/gimhaero_mld.toml``
on 6 cores in 47 minutes, in both modes at SS, TT and FF.

.. image:: route_run12.png
   :width: 100%

Result
------

::

   SIGNOFF FAIL gimhaero_mld (not signed off): 22 passed; failed: gatesim, rtl,
   structure, slack, clocks, electrical, record; not applicable: frozen,
   antenna, rebuilt, levels, faults

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -106.1 / +104.8 / +154.5 ps, 41 of 23,124 endpoints miss at SS
   * - hold slack, SS / TT / FF
     - -15.5 / -16.2 / -29.5 ps, 273 endpoints miss at FF
   * - shift mode setup at SS
     - +4,611.6 ps
   * - clock skew (sign-off's figure) / port register skew
     - 124.8 ps / 94.5 ps against 47.1 ps
   * - clock-pin slew at TT
     - 109.7 ps against 60 ps, 86 pins
   * - cells placed / cell area / utilization
     - 87,898 / 12,527.5 um2 / 56.2%
   * - wire length / vias / router markers
     - 531,065 um / 954,193 / 0
   * - DRC (flow's KLayout deck) / LVS
     - 0 violations beyond the stock classes / pass
   * - power on the workload at SS period / of it macros
     - 77.4 mW / 47.9 mW (estimate, typical-only SRAM views)
   * - static IR drop, VDD / VSS
     - 2.85% (20.0 mV) / 2.28% against 3%, at the 20 and 18 feed points
   * - coverage, mutants
     - 100% of lines and branches, 30 of 30 and 18 of 20
   * - equivalence of the final netlist with the synthesized one
     - proved, copies included

Failures and causes
-------------------

``slack``: the worst setup path runs from ``u_interp_datapath.estimate1[95]``
to ``estimate0[93]`` in the front end (-106.1 ps). The flop drives 25 fF at a
slew of 328 ps, and an ``AO21x1`` drives a long wire at 286 ps, which the
repair at global routing did not see. The hold misses lie in the front end,
where the DMRS estimator's gated clock tree arrives late against the ungated
registers around it. Both want the ECO stage, and the skew the clock tree.

``clocks``: two input registers of the grid memory arrive 94.5 ps after the
mean clock arrival of the port registers (limit 5% of the period, 47.1 ps),
and 86 clock pins see more than 60 ps of slew at TT, the longest at
``u_front_end/dm_re[61]``. The project's own skew check reads 133.6 ps at SS
and 109.3 ps at FF over the ``clk`` registers, against 80 ps.

``electrical``: 265 pins in the front end see a slew above the Liberty limit
of 320 ps at SS (at most 408 ps). They are the same long front-end wires.

``gatesim``: 21 of 24 items fail because the bench judged LLR beats and AXI
responses from cycle 0. From a random start the output buffer and the bus
interface can hold a valid entry until the synchronous reset reaches them, so
a handshake appears in cycle 0 or 1 (``ERROR cycle 0: beat 0 left the port,
expected in cycle 1584``). The interface chapter judges the ports from cycle
6, the first cycle in which both domains have been reset, and the bench now
does the same for these checks, as it already did for ``elem_ready`` and
``irq``. The bench passes on the RTL after the change (12 of 12, 28.2 s), and
``signoff run --only gatesim`` on the same two netlists then passed all 24
items (every run from three random starts and from all ones, 985 s).

``rtl``: 2,456 of 11,130 registers' next states differ from the RTL and 201
RTL registers have no partner in the netlist, most of them in the front end
(grid reader state, R-queue read address). The equivalence of the final
netlist with the synthesized one is proved, so the difference lies between
the RTL and synthesis, which recodes state machines and merges equal
registers. It was not investigated further in this run.

``structure``: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant and the
address bits 1:0 are unread, both as the interface chapter specifies. They
are now listed under ``[[allow]]`` with that reason, and ``signoff run
--only structure`` on the same layout then passed 7 of 7 items.

``record``: no ``runs/signoff.csv`` exists yet, so there is nothing to hold
the figures to.

Own checks on the same layout: utilization 54.4% at the floorplan and 56.2%
routed, SLVT share 13.2%, the four-state reset simulation and the floorplan
and scan check of the placed database pass. The lane slack table for the
hand-off gives the worst setup slack at SS by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - worst slack (ps)
     - 339.2
     - 24.9
     - 163.2
     - 9.0
     - -16.0
     - 25.9
     - 35.3
     - 117.3
     - 50.4
     - 18.2

Stage 4 (the threshold comparisons) misses by 16.0 ps, TNS -257.7 ps. Operand fanout fails with 25 loads on one register, which the
committed clone stage no longer gives. The scan shift check fails because the
copies of this run share their original's scan input, which the committed
scheme replaced.
