Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and who were given only the requirements and the plan. Each worked concrete
cases through it and reported only faults that a failing case shows. The plan
was corrected for every finding. A second review of the plan against the
requirements found six more cases, listed in the second table. The runs named
below are those of the top-level testbench (:doc:`verification`), of the
sign-off configuration and of the project's own gate-level and layout checks.
Numbered runs are those of the project's run table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 30

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - 1
     - 64-QAM at four lanes: the candidates issued in the last two cycles of
       order A reach the slicer and the r11 subtraction after the operand
       registers hold order B's values, so 8 of 64 distances per order are
       wrong.
     - serious
     - Each operand group is registered in step with the stage that reads it.
       The thresholds load one cycle and the r11 products two cycles after the
       stage 3 products.
     - Bench run ``test=modulation`` (64-QAM, r11 of the two orders apart by a
       factor of two or more, every LLR against the model) and the lane
       unit test at 3, 4 and 5 lanes
   * - 2
     - 10 RBs from common RB 8: the first comb RE must carry r(48) but gets
       r(0), so every estimate has a wrong QPSK phase.
     - serious
     - The slot configuration carries the first common RB, and the generator
       is advanced by ``12 * first_rb`` bits beyond Nc.
     - Bench run ``test=allocation`` (first RB 0 and nonzero)
   * - 3
     - A 64-QAM slot starts while the last group of a 256-QAM slot is still
       detected, and the tail is enumerated and scaled with the new settings.
     - minor
     - Two slot contexts. The context number travels with every grid word,
       R-queue entry and candidate.
     - Bench run ``test=modulation`` (back-to-back slots of different
       modulation, scale and noise)
   * - 4
     - The kit's model of fakeram_256x128 ORs each write into the old word,
       so a rewritten grid word reads back wrong in simulation.
     - minor
     - Plain overwrite models of both macros, used in every simulation and
       named in the sign-off configuration.
     - Every simulation. Every slot after the first rewrites the grid.
   * - 5
     - A clock gate's enable resets to zero, so the gated registers never see
       the reset edge and keep random valid flags.
     - serious
     - Every clock gate enable is ORed with its domain's reset.
     - Sign-off ``gatesim`` (every bench run on the synthesized and the final
       netlist, from three random starts and from all ones) passed in runs 14
       and 15, and in run 12 once the bench judged the ports from cycle 6.
       The four-state reset simulation (``make reset-x``) passed on the final
       netlist in run 12 and on the final and synthesized netlists in runs 14
       and 15.
   * - 6
     - ``rst_n`` pulses at RE 1,000 of a slot, and every later slot is
       misaligned until the FFT is reset.
     - serious
     - After each start the input drops REs until one with ``elem_first``.
       An ``elem_first`` inside a slot sets a sticky error.
     - Bench runs ``test=resets`` and ``test=first``
   * - 7
     - A legal start is queued and the registers are then rewritten to an
       illegal pattern, or a bus reset leaves a queued start that copies the
       defaults.
     - serious
     - The configuration is checked and copied into the core's pending set at
       the start command. Both resets clear it. A second start while one is
       pending is refused.
     - Bench runs ``test=config`` and ``test=resets``
   * - 8
     - An RE is taken at the first edge after ``rst_n`` falls and lost, or an
       AXI write is taken with no response.
     - serious
     - Every port of a domain is gated by that domain's synchronised reset,
       and its logic is reset by the same signal.
     - Bench run ``test=resets`` (each reset alone in mid-traffic, and an
       access in the first cycle after each reset ends)
   * - 9
     - About 200 bus flip-flops against about 730 per core chain break a 10%
       balance rule.
     - minor
     - Chains 0 to 14 hold the core domain, balanced within 10%. Chain 15
       holds the bus domain alone.
     - Floorplan and scan check, passed in runs 12, 14 and 15 (in run 15
       core chains of 710 or 711 flip-flops and chain 15 of 240). Scan shift
       simulation (``make scan-shift``), passed in runs 14 and 15 with no
       wrong or unknown bit in 16 chains.
   * - 10
     - A noiseless slot or a noise override of 0 divides by zero.
     - minor
     - The variance is clamped to one LSB before the divider, in the model and
       the RTL.
     - Bench run ``test=degenerate``
   * - 11
     - Two 46.8 um R-queue macros do not stack in a 93 um core.
     - minor
     - The core is at least 94 um high, and both R queues stand in one column
       with their pins facing east.
     - Floorplan run and the floorplan and scan check in CI. The core of
       runs 11 to 15 is 104.76 um high.

Second review
-------------

Every case below held for the plan and has been fixed in the specification,
the model and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 28

   * - case
     - failing case
     - severity
     - fix
     - covering test or run
   * - 1
     - 24 RBs, 256-QAM, DMRS in symbols 3 and 10, data in 1, 2, 4 to 9, 11
       and 12. With the grid freed by whole halves, both halves wait for DMRS
       10, and symbol 11 finds no room for about 2.7 symbols while the FFT
       keeps delivering.
     - serious
     - The grid is a ring of 1024 words. A word can be overwritten as soon as
       the QR unit has read it, and writes win the SRAM port. The longest
       remaining stall is stated in the front end chapter.
     - Bench run ``test=realtime`` (REs at the carrier's rate)
   * - 2
     - Three slots of one RB and one data symbol with ``llr_ready`` low. The
       third slot loads context 0 while elements of the first slot still wait
       in the R queues, and they are scaled with the third slot's weight.
     - serious
     - A slot's ``elem_first`` RE is held until every element of the slot that
       last used the context has left the LLR unit.
     - Bench run ``test=contexts``
   * - 3
     - ``aresetn`` asserted asynchronously just before a clock edge clears the
       pending set through ordinary logic, which registers see at different
       times.
     - serious
     - Both edges of each reset are synchronised before they reach logic or
       handshakes. The core sees the bus reset through a timed synchronous
       path. A minimum reset pulse of three cycles is specified.
     - Bench run ``test=resets``, and the sign-off ``crossings`` check,
       which passed in runs 12, 14 and 15
   * - 4
     - ``rst_n`` low and ``aresetn`` high. A start written now is accepted
       and lost, and software waits for an interrupt that never comes.
     - serious
     - The register port holds off writes while the core is in reset.
     - Bench run ``test=resets`` (a start during the core reset and in the
       first cycle after it)
   * - 5
     - ``aclk`` arrives 30 ps after ``clk`` at the ports, and a core-to-bus path
       repaired to zero hold slack fails by 22 ps. Neither level's timing
       sees it.
     - serious
     - Paths between the two clocks carry 20 ps more uncertainty for setup and
       hold. The top must keep the two ports within 20 ps.
     - Sign-off timing in both modes at SS, TT and FF, run in runs 12, 14
       and 15. The ``slack`` check is still open. In run 15 setup misses by
       60.7 ps at SS and hold by 13.0 ps at SS and 8.9 ps at FF, and no
       failing path runs between ``clk`` and ``aclk``. The integration
       constraint is in :doc:`integration`.
   * - 6
     - ``elem_first`` arrives before software writes the start. The late start
       then takes the next slot's ``elem_first`` with the wrong slot number.
     - serious
     - REs are accepted and dropped while no start is pending. A dropped RE
       with ``elem_first`` sets a sticky missed-slot error, and starts are
       refused until software clears it.
     - Bench run ``test=config``

Clock structure review
----------------------

The plan for release 1.1's clock structure was checked against the
requirements, the plan and release 1.0's figures by working concrete cases
against the floorplan, the Liberty figures and the budgets. The plan was
corrected as below. The structure that was built differs from the plan
(implementation chapter, section Clock structure of release 1.1, As built),
and each row says what covers it so far.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - 12
     - Below a spine fed from the west pin, equal stage counts do not
       balance. The first and last spine taps are five ``BUFx12f`` stages
       apart, about 150 ps of cell delay at SS against skew limits of 80 and
       60 ps, and cells padded in against wire come out about 0.4 of the
       wire delay early at FF. A clock gate (46 to 76 ps at SS) is also
       slower than a buffer (24 to 30 ps).
     - serious
     - A trunk from the pin to the core centre, then a symmetric H-tree or
       two-sided fishbone. Leaf drivers are sized to their loads, and any
       padding left stands at named tap roots and is counted.
     - Partly. Runs 31 and 32 (``runs/tree_trial_run31.rst``,
       ``runs/tree_trials_run32.rst``) give the latest leaf of every branch
       before padding at SS: the centre-fed trunk was tried and not kept,
       and the spine stays, with fewer and longer stages and ribs, so the
       padding remains (220 branch and 633 leaf delay buffers in run 32's
       t10). The latest leaves at FF were not obtained.
   * - 13
     - The routed tree does not keep its estimate. Release 1.0's tree spread
       from 43.6 ps after the builder to 100.2 ps extracted. The tree stage
       already estimates clock wires on M5, but the upper nets are routed on
       M5 to M7 and some went round the core's south edge in run 21.
     - serious
     - A table of estimated against extracted latency for every branch on
       the first run, and an estimate calibrated from it, or the trunk and
       taps routed and extracted first and the lower levels balanced on
       extracted delays.
     - Run 34 (``runs/signoff_run34.rst``): the table by branch, extracted
       before the ECO within -12.9 to +25.1 ps of the tree stage's estimate,
       and a clk register skew of 66.3 ps at SS before the ECO. The
       estimate was not recalibrated: the ribs brought the trunk's routed
       delay to within 5 to 25 ps of it at global route (run 32). Runs 35
       and 36 (``runs/signoff_run35.rst``) build run 34's databases byte for
       byte from one commit.
   * - 14
     - Cloning every gate does not reach the clock power target. Removing
       933 ``BUFx8`` saves at most 3.9 mW at full toggle, but most of them
       sat below gates and toggled only while enabled. A copy of a gate
       clocks a 2.2 fF pin every cycle and the levels above it run ungated,
       so cloning breaks even only for gates that are on about 90% of the
       workload.
     - serious
     - Only gates with a high enable duty (lanes, LLR unit) are cloned. The
       expected clock power is summed branch by branch with each gate's
       duty on the workload before the first run. The targets are 8.0 mW
       for the clock trees and 79.0 mW for the block, which are targets of
       the release, not limits of the specification.
     - Partly. Gates were not cloned. Sign-off ``power`` in runs 34 and 35
       (release 1.1, ``runs/release_1_1.rst``): 7.64 mW
       for the clock trees and 78.48 mW for the block, both within the
       targets, reached by delay chains that drive one pin each and a
       shorter trunk (``runs/signoff_run34.rst``); the branch sum of the
       derivation (7.62 mW) was for a structure that was not built.
   * - 15
     - Cloning gates in the RTL instead does not help. One gate a lane
       still drives about 774 registers in 26 to 39 leaf clusters, so its
       subtree is as deep as before, and the RTL is frozen under a locked
       testbench.
     - serious
     - Where gates are not cloned, the gate stays at its zone's level with
       a subtree of the same depth and delay as the free subtree beside
       it. The RTL does not change for the tree.
     - A trial of the sign-off ``equiv`` and ``rtl`` checks on one cloned
       gate: both pass with a copy of the LLR unit's gate on run 29's final
       database (``runs/gate_copy_trial.rst``).
   * - 16
     - SRAM input hold moves one for one with where the SRAM clock pin
       joins the tree. A 25 fF pin on a leaf slows it by 12 to 60 ps.
     - minor
     - SRAM clock pins are sinks with a driver of their own, joined where
       input hold and the read paths are both met. Hold buffers are counted
       by class.
     - Partly. Hold buffers by class before (run 29, 5,471, of them 2,127 on
       SRAM inputs) and after (run 34, 5,050, of them 2,047 on SRAM inputs;
       ``runs/signoff_run34.rst``; run 35's database is the same). The SRAM clock pins keep release
       1.0.1's join (a buffer of their own beside the nearest leaf's driver);
       the join point was not chosen for the read paths.
   * - 17
     - Matching ``aclk`` at one corner leaves it early at the other, since
       its delay is cells and the ``clk`` trunk's is largely wire.
     - minor
     - ``aclk`` is matched at SS and FF. The 20 ps port offset is already
       an uncertainty between the clocks in the constraints.
     - Partly. The tree stage still matches ``aclk`` at SS only. In run 35's
       views (ideal edges) ``aclk`` reaches its registers 13.0 ps after
       ``clk`` at SS and 8.7 ps before it at FF, and the worst paths
       between the clocks keep +58.5 ps of hold at SS and +10.0 ps at FF
       (``runs/handoff_run35.rst``). ``make top-check`` passes on run 35's
       views at SS and FF.
   * - 18
     - With 95 ps less insertion delay, the port outputs would miss their
       budgets when timed from the port edge.
     - rejected
     - None. The constraints count the port budgets from the mean register
       arrival, so a lower insertion delay does not move them. The hand-off
       views and the integration chapter are rebuilt with the new latency.
     - Sign-off ``sdc`` and ``slack`` pass in runs 34 and 35 with 88 ps
       less insertion at SS than run 29, and ``make top-check`` passes on
       run 35's views at SS and FF; the lowest port slack is ``llr_ready``'s
       +13.1 ps of setup at SS (``runs/handoff_run35.rst``).
   * - 19
     - Two builds of one commit did not repeat. Runs 20 and 22 agreed at
       global routing (+6.4 ps) and run 21 did not (+1.0 ps), so a gain of
       2 ps is inside the spread.
     - minor
     - The first stage at which two builds part is found and fixed, and
       release 1.0's flow is built twice for the baseline.
     - Runs 27 and 28 (09f248a) and runs 29 and 30 (2a325a9): two builds of
       one commit from empty build folders, byte-equal databases at every
       stage (``runs/signoff_run27.rst``, ``runs/signoff_run29.rst``), and
       runs 35 and 36 (9374f32, release 1.1, ``runs/signoff_run35.rst``).
