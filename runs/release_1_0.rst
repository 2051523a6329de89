Release 1.0
===========

Release 1.0 of Gimhaero-MLD is the database of run 22
(``runs/signoff_run22.rst``): ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of 57becc0 with an empty build folder, which gave SIGNOFF PASS
and passed every own check, and wrote ``runs/signoff.csv``.

The release verdict was taken in a run of its own, as the sign-off command
requires, on run 22's build folder with the checkout moved to 09847dd. The
commits between 57becc0 and 09847dd change records, documents,
``runs/signoff.csv`` and ``signoff/pending`` (removed, with no row left),
and nothing that ``make`` reads to build the database or the views::

   signoff run signoff/gimhaero_mld.toml --release -D flow=build/flow --out build/signoff/release -j 12

It ran from 23:46 to 00:17 UTC (31 minutes) and gave::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS gimhaero_mld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``"release": true`` in its report. The ``record`` check compared the
release's figures with ``runs/signoff.csv``: no figure missing, none
unmeasured, and each within its allowance.

.. list-table:: Release 1.0
   :header-rows: 1

   * - item
     - value
   * - commit built
     - 57becc0 (run 22)
   * - commit of the release verdict
     - 09847dd
   * - time to build and sign off
     - 3 h 40 min for ``make signoff`` (20:00 to 23:40 UTC, 21 December;
       flow to the views 2 h 48 min, the sign-off command 41 min, own checks
       11 min); 31 min for the release verdict
   * - setup at SS, TT, FF
     - +3.0, +121.9, +168.7 ps
   * - hold at SS, FF
     - +10.7, +1.7 ps
   * - clk register skew at SS, FF (own check)
     - 60.0, 56.4 ps
   * - static IR drop, VDD and VSS
     - 2.49%, 1.75%
   * - power at TT on the workload
     - 81.0 mW (SRAMs counted twice; about 57 mW with each once at 3 mW)
   * - cells after synthesis, die
     - 83,172; 413.69 x 106.92 um
   * - wire length, router markers
     - 549,796 um, 0

The hand-off views are built by ``make handoff`` from the final database
and are not committed (``runs/handoff_run22.rst``, integration chapter).

Open at the release: the items listed under Open in the README (64-QAM
throughput, global routing that does not always repeat, the thin hold margin
at FF, and the tree stage's own balance).
