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
