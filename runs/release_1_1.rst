Release 1.1
===========

Release 1.1 of Gimhaero-MLD is the database of run 35
(``runs/signoff_run35.rst``): ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of 9374f32 with an empty build folder and an empty HOME,
which gave SIGNOFF PASS and passed every own check, and wrote
``runs/signoff.csv``. Run 36, a second build of 9374f32 from its own empty
build folder, wrote the same databases byte for byte and gave the same
figures (``runs/signoff_run35.rst``).

The release differs from release 1.0.1 (``runs/release_1_0_1.rst``) in the
clock tree stage and the ECO only. The tree stage feeds ``clk`` from the
root buffer at its west pin through a spine of three ``BUFx12f`` buffers at
x = 101, 201 and 301 um, in the free columns between the macros, with a
``BUFx12f`` rib beside each spine buffer that takes the spine net's taps and
feeds, so that each spine net is a straight two-pin net over the macros;
every clock gate is an ``ICGx4``; and the delay chains ahead of branch
inputs and of leaf drivers that clock only registers are ``BUFx2`` buffers
that each drive one pin. The ECO can remove a chain ahead of a leaf driver,
and repairs hold in shift mode as well, with the shift constraints read
over the functional ones, where a round's shift timing misses hold. The
RTL, the outline, the macro and pin placement, the constraints and the
limits are those of release 1.0.1. The sign-off configuration adds a goal
of at most 79.0 mW on the block's power, and ``signoff/pending`` lists the
release's own targets that three clock structures missed.

The release verdict was taken in a run of its own, as the sign-off command
requires, on run 35's build folder with a checkout of 9aeef5f. The
commits between 9374f32 and 9aeef5f change records, documents and
``runs/signoff.csv``, and nothing that ``make`` reads to build the database
or the views::

   signoff run signoff/gimhaero_mld.toml --release -D flow=build/flow --out build/signoff/release -j 12

It ran from 03:36 to 04:03 UTC on 23 December (27 minutes, beside run 36)
and gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS gimhaero_mld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(excerpt) with ``"release": true`` in its report. The ``record`` check
compared the release's figures with ``runs/signoff.csv`` as run 35 wrote
it: none missing, none unmeasured, and each within its allowance. The
``goals`` check held the power to at most 79.0 mW (78.482 mW). The
``lock`` check compared the limits and the locked testbench with their
locked copies. ``signoff/pending`` holds five rows of the release's own
targets (below) and no sign-off item.

.. list-table:: Releases 1.0.1 and 1.1
   :header-rows: 1

   * - item
     - release 1.0.1
     - release 1.1
   * - commit built
     - 2a325a9 (runs 29 and 30)
     - 9374f32 (runs 35 and 36)
   * - commit of the release verdict
     - df3db67
     - 9aeef5f
   * - a second build of the commit
     - run 30, byte-equal databases, SIGNOFF PASS
     - run 36, byte-equal databases, SIGNOFF PASS with ``--record``
       (without it, ``record`` failed on power against release 1.0.1's
       record in the commit; ``runs/signoff_run35.rst``)
   * - time to build and sign off
     - 2 h 27 min for ``make signoff``, run beside run 30; 17 min for the
       release verdict
     - 2 h 22 min for ``make signoff`` (01:10 to 03:32 UTC, 23 December;
       flow to the views 1 h 52 min, the sign-off command 24 min, own
       checks 7 min), run 35 minutes ahead of run 36; 27 min for the
       release verdict
   * - setup at SS, TT, FF
     - +3.3, +118.2, +165.6 ps
     - +3.3, +116.2, +165.0 ps
   * - hold at SS, FF
     - +6.2, +1.3 ps
     - +11.6, +3.2 ps
   * - clk register skew at SS, FF (own check)
     - 59.1, 58.3 ps
     - 59.4, 63.8 ps
   * - clk register skew at SS before the ECO, extracted
     - 115.6 ps
     - 66.3 ps
   * - clk mean register arrival at SS and FF, ideal edge
     - 498.5, 310.9 ps
     - 410.3, 256.0 ps
   * - clock-pin slew at TT
     - 39.1 ps
     - 35.1 ps
   * - worst slew at SS, FF
     - 280.7, 287.9 ps
     - 291.5, 260.7 ps
   * - static IR drop, VDD and VSS
     - 2.72%, 1.87%
     - 2.41%, 1.71%
   * - power at TT on the workload
     - 81.07 mW, clock trees 10.20 mW
     - 78.48 mW, clock trees 7.64 mW
   * - clock delay buffers after the ECO (clk, aclk)
     - 1,002 (984, 18)
     - 878 (864, 14)
   * - hold buffers (of them on SRAM inputs)
     - 5,471 (2,127)
     - 5,050 (2,047)
   * - cells after synthesis, die
     - 83,172; 413.69 x 106.92 um
     - 83,172; 413.69 x 106.92 um
   * - cell area, wire length, router markers
     - 12,829.9 um2, 560,138 um, 0
     - 12,682.4 um2, 552,240 um, 0

Targets of release 1.1 met: clock trees at most 8.0 mW (7.64), block power
at most 79.0 mW (78.48), clk skew before the ECO at most 80 ps (66.3), hold
at SS at least +10 ps (+11.6). Missed, after three clock structures (runs
31, 32 and 34), and listed in ``signoff/pending`` with their causes: the
mean clk arrival (410.3 ps against 400), the clock delay buffers (878
against 150), the final skew (59.4 and 63.8 ps against 50), setup at SS
(+3.3 against +5) and hold at FF (+3.2 against +5).

The hand-off views are built by ``make handoff`` from the final database
and are not committed; ``make top-check`` passes on them at SS and FF
(``runs/handoff_run35.rst``, integration chapter, which now gives release
1.1's insertion delays, port slack, power and static drop).

Open at the release: the missed targets above, ``aclk`` matched at SS only,
and the items listed under Open in the README (64-QAM throughput, builds
compared on one machine only).
