Release 1.0.1
=============

Release 1.0.1 of Gimhaero-MLD is the database of run 29
(``runs/signoff_run29.rst``): ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of 2a325a9 with an empty build folder and an empty HOME,
which gave SIGNOFF PASS and passed every own check, and wrote
``runs/signoff.csv``. Run 30, a second build of 2a325a9 beside it from its
own empty build folder, wrote the same databases byte for byte, gave SIGNOFF
PASS with the record of release 1.0 among its checks, and passed every own
check.

The release differs from release 1.0 (``runs/release_1_0.rst``) in the flow
alone: the tree stage no longer runs ``optimize_mirroring``, the route stage
times on one thread, the ECO repeats its repair in bounded rounds on
extracted timing in both modes at both corners until no endpoint misses and
no pin is over a slew, capacitance or fanout limit, and the finish stage
stops on any pin over a limit (``runs/repeatable_builds.rst``,
``runs/eco_rounds_run22.rst``, ``runs/signoff_run27.rst``). The RTL, the
constraints and the limits are those of release 1.0.

The release verdict was taken in a run of its own, as the sign-off command
requires, on run 29's build folder with a checkout of df3db67. The commits
between 2a325a9 and df3db67 change records and ``runs/signoff.csv``, and
nothing that ``make`` reads to build the database or the views::

   signoff run signoff/gimhaero_mld.toml --release -D flow=build/flow --out build/signoff/release -j 12

It ran from 17:04 to 17:22 UTC on 22 December (17 minutes)
and gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS gimhaero_mld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``"release": true`` in its report. The ``record`` check compared the
release's figures with ``runs/signoff.csv``: none missing, none
unmeasured, and each within its allowance. The ``lock`` check compared the
limits and the locked testbench with their locked copies.

.. list-table:: Releases 1.0 and 1.0.1
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.0.1
   * - commit built
     - 57becc0 (run 22)
     - 2a325a9 (runs 29 and 30)
   * - commit of the release verdict
     - 09847dd
     - df3db67
   * - a clean rebuild of the commit
     - SIGNOFF FAIL on slack (-9.9 ps setup, -6.0 ps hold)
     - run 30, byte-equal databases, SIGNOFF PASS
   * - time to build and sign off
     - 3 h 40 min
     - 2 h 27 min for ``make signoff`` (14:35 to 17:02 UTC, 22 December;
       flow to the views 1 h 53 min, the sign-off command 27 min, own
       checks 7 min), run beside run 30; 17 min for the release verdict
   * - setup at SS, TT, FF
     - +3.0, +121.9, +168.7 ps
     - +3.3, +118.2, +165.6 ps
   * - hold at SS, FF
     - +10.7, +1.7 ps
     - +6.2, +1.3 ps
   * - clk register skew at SS, FF (own check)
     - 60.0, 56.4 ps
     - 59.1, 58.3 ps
   * - worst slew at SS, FF
     - 299.4 ps at SS
     - 280.7, 287.9 ps
   * - static IR drop, VDD and VSS
     - 2.49%, 1.75%
     - 2.72%, 1.87%
   * - power at TT on the workload
     - 81.0 mW, clock trees 10.2 mW
     - 81.1 mW, clock trees 10.2 mW
   * - cells after synthesis, die
     - 83,172; 413.69 x 106.92 um
     - 83,172; 413.69 x 106.92 um
   * - wire length, router markers
     - 549,796 um, 0
     - 560,138 um, 0

The hand-off views are built by ``make handoff`` from the final database
and are not committed (``runs/handoff_run29.rst``, integration chapter).

Open at the release: the items listed under Open in the README (64-QAM
throughput, the thin hold margin at FF, the tree stage's own balance on an
estimate that routing does not keep, and builds compared on one machine
only).
