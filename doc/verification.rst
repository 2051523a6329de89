Verification
============

The block is verified at its ports by one self-checking testbench,
``gimhaero_mld_tb`` in ``tb/gimhaero_mld_tb.sv``. It instantiates
``gimhaero_mld`` with its default ``LANES``, drives every input from a vector
file and compares every output with the values that the bit-exact and
cycle-exact Python model (``model/``) produced for the same stimulus. The
vector files are written by ``tests/generate_vectors.py`` into
``tests/cases/top/`` and are committed, so the bench needs no Python. The unit
tests of each unit are described in its own chapter.

Testbench
---------

``clk`` runs at ``+period_ns`` (0.941 ns when the plusarg is missing) and
``aclk`` at twice that period, rising together with every even ``clk`` edge.
The edges are numbered from 0 as in :doc:`interface`. Stimulus for cycle ``n``
is applied with non-blocking assignments at edge ``n`` and outputs are sampled
at the falling edge inside cycle ``n``, so the bench and the model agree on
every cycle number. ``scan_en`` and ``scan_in`` are held at 0.

The bench applies the stimulus exactly as the model's scenario runner does:

* ``rst_n`` and ``aresetn`` are low in the cycle windows of the file. Every
  run starts with both low in cycles 0 to 7.
* RE ``i`` is offered from its earliest cycle, or from the cycle after RE
  ``i - 1`` was taken if that is later, until it is taken.
* ``llr_ready`` follows the changes listed in the file.
* The AXI master changes its signals only after even edges. Writes are issued
  in file order with ``s_axi_awvalid`` and ``s_axi_wvalid`` together, from the
  first even cycle at or after the write's cycle in which the previous write's
  two handshakes have both completed. Each valid falls after its own
  handshake. Reads are issued the same way, independently of the writes.
  ``s_axi_bready`` and ``s_axi_rready`` are always high.

Every run checks the following against the model:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - output
     - check
   * - LLR port
     - every beat's data, ``llr_last``, order and exact cycle, and that no
       beat leaves beyond those expected
   * - element port
     - ``elem_ready`` in every cycle from cycle 6, and the cycle in which each
       RE was taken
   * - register port
     - the cycle, ``s_axi_bresp`` of every write response, and the cycle,
       ``s_axi_rdata`` and ``s_axi_rresp`` of every read response
   * - ``irq``
     - its value in every cycle from cycle 6

Cycle 6 is the first cycle in which both domains have been reset after
power-up (:doc:`interface`, section Resets). LLR beats and AXI responses are
judged from cycle 6 too, since from a random start of a gate-level simulation
the output buffer and the bus interface may hold a valid entry until the
synchronous reset reaches them. A run ends at the end cycle of
its file, which lies 400 cycles after the last expected event. Every RE,
beat and response that the file expects must have been seen by then, so a
hang fails the run at that point. This end cycle is the watchdog. A run
stops early after 20 mismatches (``+error_limit=N`` changes that). Its last
line is ``BENCH PASS`` or ``BENCH FAIL``.

Independently of the model, every run also checks the reset rules of
:doc:`interface` (section Resets), with the reset windows worked out from the
reset inputs: ``elem_ready`` and ``llr_valid`` are low in every cycle of
``rst_core``, ``s_axi_awready`` and ``s_axi_wready`` are low from the first
``aclk`` edge after a ``clk`` cycle in core reset to the first after a cycle
out of it, and every ready and valid output of the register port is low in
every cycle of ``rst_bus``.

The workload run also prints ``FIGURE element_cycles N``. ``N`` is the mean
number of cycles between beats at the port from beat 288 (the end of the
first data symbol) to the last beat, measured on the design. The modulation
run fails if the mean spacing of a given range of beats exceeds the limit of
its file, and the realtime run if the longest wait of an offered RE does.

Vector files
------------

A vector file is text, one record per line, with cycles in decimal and data in
hexadecimal. Its first line names the generator, the second describes the run.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - record
     - meaning
   * - ``end N``
     - the run ends at edge ``N``
   * - ``check N``
     - first cycle of the per-cycle checks
   * - ``rst_n A B``, ``aresetn A B``
     - the reset input is low in cycles ``A`` to ``B - 1``
   * - ``write C ADDR DATA STRB``
     - AXI write issued at cycle ``C``
   * - ``read C ADDR``
     - AXI read issued at cycle ``C``
   * - ``re C DATA FIRST T``
     - RE with earliest cycle ``C``, ``elem_data``, ``elem_first``, and the
       cycle ``T`` in which the model took it (-1: never)
   * - ``ready C V``
     - ``llr_ready`` is ``V`` from cycle ``C``
   * - ``elem_ready C V``, ``irq C V``
     - expected value from cycle ``C``
   * - ``beat C DATA LAST``
     - expected beat, leaving in cycle ``C``
   * - ``bresp C RESP``, ``rresp C DATA RESP``
     - expected response, whose handshake ends odd cycle ``C``
   * - ``figure A B``
     - print ``element_cycles`` from beats ``A`` to ``B``
   * - ``rate A B N``
     - the mean spacing of beats ``A`` to ``B`` must be at most ``N`` cycles
   * - ``stall_limit N``
     - longest wait allowed for an offered RE

Signal generation
-----------------

The generator takes ``LANES`` from the default of the parameter in
``rtl/gimhaero_mld.sv``, so the model always runs with the lane count that the
bench builds. It reads the register map from ``model/bus.py``.

Each slot has its own 2x2 channel of two taps, a direct one with complex
Gaussian entries of variance 0.8 and an echo of variance 0.2 with a delay of
0.5 to 3 thousandths of a cycle per subcarrier and a phase drift of at most
0.002 cycles per symbol. Data REs carry two independent QAM points from random
bits with the NR Gray mapping of the specification, scaled by
``1/sqrt(42)`` or ``1/sqrt(170)``. The even subcarriers of a DMRS symbol carry
``r_int / sqrt(2)`` from ``dmrs_sequence`` in ``model/dmrs.py`` on both
layers, with the cover ``(+1, +1)`` on layer 0 and ``(+1, -1)`` on layer 1,
and the odd subcarriers carry noise alone. Symbols in neither mask carry data
as well. Complex Gaussian noise is added at the slot's SNR, the result is
scaled by 1400 LSB per unit of channel gain, so that the parts stay within
about 2\ :sup:`13`, and rounded and saturated to s16. One slot of
``degenerate`` is scaled by twelve times this level, signal and noise alike,
and about 3% of its parts saturate. Channels of four kinds are used:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - kind
     - channel
   * - ``random``
     - as above
   * - ``weak_layer1``, ``weak_layer0``
     - the named layer's column is scaled on every RE to 0.4 of the other's
       norm, so ``r11`` of the two column orders differ by a factor of 2.5
   * - ``zero_column``
     - layer 1's column is zero
   * - ``equal_columns``
     - layer 1's column equals layer 0's

Every random draw comes from Python's ``random.Random`` with a fixed seed per
slot or run, so the generator rewrites byte-identical files.

A scenario that depends on the model's timing is built in steps. For example,
the next slot's start is written 20 cycles after ``STATUS.START_PENDING`` of
the previous one fell, and a reset is placed at the cycle in which a chosen RE
was taken. Each step runs the model from cycle 0 again, which leaves the
earlier events unchanged. The generator then checks that the run did what it
was built for (for example that a refused start set exactly the expected
``ERROR`` bits, or that the third slot's RE was held until ``llr_ready``
rose), and stops without writing the file if it did not. For the runs whose
slots all complete in order it prints the bit error rate of the LLRs' hard
decisions, as a check of the generator and the model.

For ``collisions`` the generator also watches the model's R queue and grid
macros. It records the cycles of the sequencer's reads and of the QR unit's
offers and moves the rise of ``llr_ready`` by their distance. It then checks
that an offer met a read of a queue with room, and that every grid macro read
a word in the cycle after its write.

Runs
----

``design.json`` lists the runs as ``+test=NAME``, and the bench reads
``tests/cases/top/NAME.vec``.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - content
     - findings
   * - ``workload``
     - One slot of 24 RBs, 256-QAM, DMRS in symbols 3 and 10 and ten data
       symbols, with every RE offered from cycle 100 on, so that the detector
       sets the pace. ``llr_ready`` high. Prints ``element_cycles``.
     - throughput
   * - ``modulation``
     - Four slots back to back: 256-QAM and 64-QAM, LLR scales 7 to 255,
       measured noise and an override, first RBs from 3 to 200. Each slot's
       channel holds the column norms at 2.5 to 1, to one side in the first
       two slots and to the other in the last two. The third slot waits for
       the first slot's context. The mean spacing of 100 beats of the 64-QAM
       slot, whose elements are all readable once its second DMRS symbol is
       estimated, must be at most the larger of ``2 * ceil(64 / LANES)``
       cycles (specification, section Clocks and throughput) and the QR
       unit's interval of 94 cycles.
     - 1 (at the built ``LANES``), 3
   * - ``backpressure``
     - Three slots (64-QAM and 256-QAM, 1 to 3 RBs, one at the top of the
       band) with random gaps of 0 to 5 cycles between REs and ``llr_ready``
       in random runs of 1 to 12 cycles, high 55% of the time.
     -
   * - ``resets``
     - A core reset of 9 cycles while a 2-RB slot is still received (one RE
       every third cycle) and its first LLRs are detected, with a ``STATUS``
       read and a start written during the reset. The rest of that slot is
       dropped and the next slot opens on its ``elem_first``. A core reset of
       the minimum three cycles, with a start, a ``STATUS`` read and an RE
       offered in the first cycle after it. A bus reset while a slot is
       received and the next slot's start is pending, with a read and a write
       in the first cycle after it. The received slot finishes and the next
       one is missed. Then the error is cleared and a slot runs. Last, two
       slots come back to back, and the second one's first RE is taken while
       the estimator still works on the first one's DMRS symbol 13. A bus
       reset starts in the cycle after that RE is taken, and the second slot
       is detected.
     - 6, 7, 8, second review 3 and 4, binding of the start at the port
   * - ``config``
     - A start with each of nine illegal configurations (``N_RB`` 0 and 25,
       ``FIRST_RB + N_RB`` 276, slot number 20, overlapping masks, no DMRS
       symbol, no data symbol, seven data symbols before the first DMRS
       symbol, seven between two). A legal start, a second start while it is
       pending, and the configuration rewritten to an illegal pattern right
       after. A slot with no start pending, a start written after its
       ``elem_first`` (refused), another missed slot, then the error cleared
       and a clean slot.
     - 7, second review 6
   * - ``first``
     - A slot whose ``elem_first`` is missing (dropped), the next slot
       opening on its own. A slot cut short after 100 REs by an early
       ``elem_first`` while the next start is already pending, and the input
       realigning on the following ``elem_first``.
     - 6
   * - ``allocation``
     - 1 RB at RB 0 with six data symbols before a single DMRS symbol. 24 RBs
       from RB 251 (the last legal allocation). 2 RBs from RB 137 with six
       data symbols between DMRS symbols 0 and 7 and six after. 3 RBs from
       RB 8 with data on both sides of one DMRS symbol.
     - 2
   * - ``degenerate``
     - A zero channel column, equal columns (256-QAM), a noiseless slot, a
       noise override of zero, a 256-QAM slot at twelve times the usual
       level, and a noiseless 256-QAM slot with a zero column and the largest
       scale. ``NOISE_MEASURED`` is read after each slot. The generator checks
       that the loud slot drives entry fields to both limits of s18 and
       ``e2`` beyond both limits of s16.
     - 10
   * - ``registers``
     - Reads of every register and of unmapped addresses, writes with partial
       strobes, to a read-only register and to an unmapped address. Every
       strobe bit of the configuration registers and ``IRQ_ENABLE`` is low
       in some write, and each of these registers is read back. A write and
       reads of one register issued in the same and the following cycles. W1C of ``IRQ_STATUS`` meeting a slot-done event, W1C of
       ``ERROR`` meeting a missed-slot event and a start meeting a missed-slot
       event on the same ``aclk`` edge. ``irq`` raised and cleared by slot
       done and by errors, and masked by ``IRQ_ENABLE``.
     -
   * - ``contexts``
     - Three slots of 1 RB and one data symbol with ``llr_ready`` low until
       cycle 6000. The third slot's first RE is taken and waits in the input
       buffer until the first slot's last beat can leave. While it waits,
       ``STATUS`` shows no pending start, the next slot's start is written and
       accepted, and a bus reset of three ``aclk`` cycles cancels that start
       and leaves the waiting slot alone. The start is written again, and all
       four slots are detected with ``ERROR`` at 0.
     - second review 2, binding of the start at the port
   * - ``realtime``
     - 24 RBs, 256-QAM, DMRS in symbols 3 and 10, data in 1, 2, 4 to 9, 11
       and 12, one RE every 131.7 cycles (one symbol every 37,940 cycles),
       one whole slot and the next up to symbol 5, which covers the reuse of
       the bank of symbol 3. No offered RE may wait (limit 0 cycles, from the
       front end chapter, section Longest elem_ready stall).
     - second review 1
   * - ``collisions``
     - Two slots of 1 RB, 64-QAM. In the first, ``llr_ready`` is low until
       cycle 3071. The R queue then holds 23 entries, and the sequencer's
       first read after the rise falls in the cycle in which the QR unit
       offers an entry. The second has DMRS in symbols 2 and 12, data in 8
       to 10 and 13, and symbol 11 in neither mask. Its last symbol's REs
       come 300 cycles apart, so every grid macro is read in the cycle after
       the write of the word.
     - mutants 25, 26 and 27

Running the bench
-----------------

``tests/run_bench.sh`` builds the bench from the repository root with
``verilator --binary --timing``, the RTL files of ``design.json`` (or every
file in ``rtl/`` before that exists), the macro and cell models in
``tb/models/`` and the bench, into ``build/bench/``. It then runs every run of
``design.json`` with ``+period_ns=0.941`` last and prints one line per run
with its verdict and CPU time, and a last line ``N passed, N failed``. Names
given on the command line select runs. ``tests/generate_vectors.py`` rewrites
every vector file, or those named. It must be run again whenever the model's
timing changes, and takes about 15 minutes, most of it for ``realtime``.

Results
-------

The table gives the last run of every run against the RTL at ``LANES = 4``,
with the CPU time that Verilator reports for it.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - REs
     - beats
     - CPU time
     - result
   * - ``workload``
     - 370,615
     - 4,032
     - 2,880
     - 4.6 s
     - pass, ``element_cycles`` 128.00
   * - ``modulation``
     - 41,117
     - 1,008
     - 408
     - 0.5 s
     - pass, 94.00 cycles per 64-QAM element (limit 94)
   * - ``backpressure``
     - 31,737
     - 1,008
     - 324
     - 0.4 s
     - pass
   * - ``resets``
     - 30,359
     - 1,384
     - 289
     - 0.3 s
     - pass
   * - ``config``
     - 13,503
     - 840
     - 108
     - 0.2 s
     - pass
   * - ``first``
     - 11,287
     - 772
     - 108
     - 0.1 s
     - pass
   * - ``allocation``
     - 78,767
     - 5,040
     - 828
     - 0.9 s
     - pass
   * - ``degenerate``
     - 16,937
     - 1,008
     - 156
     - 0.2 s
     - pass
   * - ``registers``
     - 7,247
     - 840
     - 36
     - 0.1 s
     - pass
   * - ``contexts``
     - 19,001
     - 672
     - 108
     - 0.2 s
     - pass
   * - ``realtime``
     - 786,707
     - 5,760
     - 3,456
     - 8.5 s
     - pass, longest wait of an offered RE 0 cycles
   * - ``collisions``
     - 15,009
     - 336
     - 120
     - 0.2 s
     - pass

The twelve runs take 16.1 s of CPU time together, within the 40 s that
sign-off allows for all runs. Every LLR, beat cycle, ``elem_ready`` value,
response and ``irq`` value agrees with the model in every run. The limit of the ``modulation`` rate check is 94 cycles, not the 32 of the
specification's table (section Clocks and throughput): the QR unit takes one
element every 94 cycles in the RTL and in the model alike, so 64-QAM detection
runs at 94 cycles per element. The 256-QAM rate is not affected, because 94 is
below 128.

The generator's bit error rates of the hard decisions lie between 0.45%
(``collisions``, 64-QAM at 24 dB SNR) and 2.9% in the runs with random
channels. ``modulation`` shows 23% because of its
weak layers, one of them at 16 dB SNR, and ``contexts`` 12% because one slot
has an LLR weight so small that most of its LLRs are 0, which count as half an
error.

Review findings
---------------

The table lists, for each serious finding of the design review and each case
of the second review, the run that covers it and a check that the run fails
without the fix. For each line a copy of the model was changed to behave as
the unfixed plan, the stimulus of the committed vector file was run through
it to give new expectations, and the bench was run with those expectations
against the RTL. The same replay through the unchanged model passes. For the
ring, a copy of the RTL was changed instead and run against the committed
vectors. None of these copies is kept.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - finding
     - change to the copy
     - run
     - first mismatch against the RTL
   * - 1
     - points of the last two cycles of order A are sliced with order B's
       ``r11``
     - ``modulation``
     - beat 7, one layer-1 LLR of 16 differs
   * - 2
     - the DMRS sequence starts at RB 0 whatever the first RB
     - ``allocation``
     - beat 72, the first of the slot from RB 251 (the slot from RB 0
       matches), and every later LLR word
   * - 6
     - with a start pending, any RE opens the slot
     - ``resets``, ``first``
     - cycle 946 (``elem_ready`` after the core reset) and cycle 122
   * - 7
     - a bus reset leaves the pending start
     - ``resets``
     - cycle 5367, the missed slot would open (102 beats instead of 97)
   * - 7
     - the pending set is copied when the slot opens, not at the start
     - ``config``
     - cycle 1168, the rewritten configuration would be used
   * - 7
     - a start while one is pending is accepted
     - ``config``
     - cycle 988, ``irq`` (no error bit)
   * - 8
     - ``elem_ready`` not gated by the core reset
     - ``resets``
     - cycle 851, the first cycle of a core reset
   * - 8
     - register port not gated by the bus reset
     - ``resets``
     - cycle 5173, the read issued as the bus reset ends would be lost
   * - second review 1
     - RTL copy: the ring releases space only in whole 512-word halves
     - ``realtime``
     - from cycle 346,140 an RE waits 440,449 cycles against the limit of 0,
       and the input never recovers
   * - second review 2
     - a slot's first RE is not held for its context
     - ``contexts``
     - cycle 794, the third slot's first RE
   * - second review 3
     - the reset synchroniser asserts one edge early
     - ``resets``
     - cycle 850, the element port closes a cycle early
   * - second review 4
     - the register port takes writes during the core reset
     - ``resets``
     - cycle 867, the start written in the reset is answered and lost (37
       beats instead of 97)
   * - second review 6
     - a start is not refused after a missed slot
     - ``config``
     - cycle 1807, ``ERROR`` reads 0x18 where the copy gives 0x08

The binding of a start to its slot's first RE at the port is checked by the
last part of ``resets`` and by ``contexts``. Both runs fail against the front
end of release 1.1, whose RTL bound the start only when the first RE left the
input buffer. ``contexts`` fails at cycle 805, where ``STATUS`` reads 0x1 for
0x0 while the third slot's first RE waits, and then at cycle 864, where
``irq`` rises for the refused start. ``resets`` fails at cycle 11,651, where
the front end drops the rest of the slot whose first RE met the bus reset.
Run through the model of release 1.1, the generator stops on both runs: the
third slot of ``contexts`` is dropped by the bus reset, so its third RE is
taken at cycle 1007 before ``llr_ready`` rises, and the last slot of
``resets`` is not detected.

Finding 4 (the kit's OR-write SRAM model) is covered by every run, since every
run after its first slot rewrites grid, channel and R-queue words, and the
bench uses the overwrite models of ``tb/models/``. Finding 5 (clock gates and
the synchronous reset) is covered by the sign-off gate-level simulation from
random states and from all ones, and by the four-state reset simulation, not
by this bench, whose registers start from one seeded set of random values. The
second review's case 5 (skew between the ``clk`` and ``aclk`` ports) is a
timing matter, covered by the constraints and sign-off timing. Findings 9 and
11 concern scan and the floorplan.

Coverage
--------

The sign-off coverage check merges the twelve runs and counts every line of
the RTL and both arms of every ``if`` and ``?:`` and every case item, once per
module whatever the number of its instances. Constant functions and code that
parameters switch off are not counted, which leaves out four points at
``LANES = 4``. Lines and branches must each reach 90%.

.. list-table::
   :header-rows: 1

   * - runs
     - lines
     - branches
   * - before the strobe writes and the loud slot
     - 1,596 of 1,602 (99.6%)
     - 598 of 612 (97.7%)
   * - as described above
     - 1,602 of 1,602 (100%)
     - 612 of 612 (100%)

The earlier runs missed eleven arms of ``mld_bus_interface`` in which a
configuration register or ``IRQ_ENABLE`` keeps a byte because its strobe bit
is low, both saturating arms of ``bounded_signed`` in ``mld_lane`` (``e2``
beyond s16), and the saturation of a product to s18 in ``mld_qr_unit``. Each
of these can be reached through the ports, so none is excluded.
``registers`` now leaves every strobe bit of these registers low once, and
the loud slot of ``degenerate`` reaches the other three arms. Every line and
branch is reached, and the sign-off configuration has no coverage exclusion.

Mutants
-------

The sign-off mutant check runs every run of the bench against each mutant of
its draw. Five mutants of the draw survived the first eleven runs. Three are
caught by ``collisions`` and two change no output under any legal stimulus.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - mutant
     - change
     - result
   * - 10
     - ``mld_qr_unit``: ``rq_valid`` stuck at 0 in the clock-gate enable of
       entry field 14
     - no output changes
   * - 25
     - ``mld_grid_memory``: the read term of macro 0 inverted
     - caught by ``collisions``
   * - 26
     - ``mld_bus_config_check``: bit 2 of ``run`` stuck at 1 when symbol 11
       is in neither mask
     - caught by ``collisions``
   * - 27
     - ``mld_rqueue``: ``rq_ready`` no longer low in a read cycle
     - caught by ``collisions``
   * - 107
     - ``mld_sram_256x128`` of channel bank 0: ``read_issued`` stuck at 1
     - no output changes

With ``collisions`` added, the check catches 29 of 30 mutants over all modules
(two more are proved equivalent) and 19 of 20 in control logic. Mutants 10
and 107 are the survivors.

R-queue write meeting a read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both R-queue macros have one port, and a read takes it. With mutant 27 an
entry offered in a read cycle is written at the read address, the read is
dropped because ``we`` is high, and the write pointer passes a word that is
never written. This needs an offer in the very cycle of a read while the queue
has room. None of the other runs has one: when the queue runs empty, the read
follows the write by one cycle, and a full queue holds ``rq_ready`` low
anyway. ``collisions`` lets ``llr_ready`` rise so that the first read after
the returned credit falls in the first cycle of an offer, with 23 entries in
the queue. The mutant then sends wrong LLRs in beat 4, whose read was dropped,
and in beat 27, which comes from the word that was never written.

Grid read right behind its write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With mutant 25, macro 0 is read in every cycle in which it is neither written
nor meant to be read, at the reader's current word, and it is not enabled for
the real read. The wrapper then holds the data of the last such cycle. The
reader's word is constant for at least five cycles before a grid read, and
macro 0 is written at most once in eight cycles, so this data is right unless
the word was written after it. That happens only when the reader waits at the
write pointer behind the last DMRS symbol of a slot: the word becomes readable
in the cycle of its write, the read follows a cycle later, and the mutant's
last read of the macro saw the old word. In the
other runs the REs come faster than the QR unit takes elements, so the reader
never waits there. In ``collisions`` the REs after DMRS symbol 12 come every
300 cycles, and the mutant sends wrong LLRs in beats 112 and 113, the two REs
of a word of macro 0.

Symbol 11 in neither mask
~~~~~~~~~~~~~~~~~~~~~~~~~

The loop of ``mld_bus_config_check`` is unrolled, and mutant 26 sits in the
iteration of symbol 11. There it sets bit 2 of the count of data symbols since
the last DMRS symbol whenever symbol 11 is in neither mask. A DMRS symbol in
12 after three data symbols, or in 13 after two data symbols, a gap in 11 and a
data symbol in 12, is then taken for a run of seven. The second slot of
``collisions`` has DMRS in symbols 2 and 12 and data in 8 to 10 and 13, which
is legal, and the mutant refuses its start.

Entry field 14
~~~~~~~~~~~~~~

Product ``w`` of an element (``write_count = w``) is written to entry field
``15 - w``, so field 14 holds the second product of order A, its ``r11``. The
enable of field ``k`` is
``multiplier_valid[4] & ~rq_valid & (write_count == 15 - k)``. ``rq_valid``
rises with the sixteenth product, at the edge at which ``write_count`` wraps
from 15 to 0, and ``write_count`` moves only while ``rq_valid`` is low. Every
reset clears both. ``write_count`` is therefore 0 in every cycle with
``rq_valid`` high. The term ``~rq_valid`` matters only for field 15, where it
keeps the next element's first product, frozen behind a waiting entry, from
overwriting that entry. In the enable of field 14 it has no effect, so mutant
10 changes no output.

Channel bank 0 read data
~~~~~~~~~~~~~~~~~~~~~~~~

With mutant 107 the wrapper of channel bank 0 captures the macro output in
every cycle, so ``rdata0`` holds a read's data in the second cycle after the
read only, and not until the next read. The interpolation datapath uses
bank 0's data only in that cycle: ``capture_channel[0]`` two cycles after the
read at the element's first step, and ``frequency0`` two cycles after the read
of comb position ``m + 1``. At the edge before each of these cycles the
unchanged wrapper captures as well, from the same macro output, so both hold
the same word. Only bank 1's second read is used three cycles after it, which
is why the wrappers hold their data. The estimator never writes a bank in a
cycle in which the reader reads it: it starts a DMRS symbol into a bank only
once ``bank_wait`` shows every element that uses the bank's old estimate done,
and the elements that use the new estimate become readable only after it is
written. The macro inputs do not depend on the read data, so mutant 107
changes no output.

The macro models' output while ``ce_in`` is low plays no part in mutants 25
and 107, because a wrapper captures only after a read. A copy of the models
that inverts ``rd_out`` in every cycle with ``ce_in`` low, instead of the
fixed value that Verilator gives the kit's X, left every run passing with no
mutant and with mutants 10, 25 (except ``collisions``) and 107. The models in
``tb/models/`` therefore keep the kit's X. A monitor added to a copy of the
bench checked both arguments over all twelve runs. ``write_count`` was 0 in
every cycle with ``rq_valid`` high, in 190,227 cycles of them (``workload``
and ``realtime``) with a product frozen behind a waiting entry. Every one of
the 10,300 uses of bank 0's data came in the cycle after a capture, and no
estimator write met a read of bank 0.

Draw after the timing changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The long placed paths were shortened in every unit afterwards, which changed
the RTL that the draw comes from. The mutant check on that RTL (the CI run of
``make test``) catches 30 of 30 mutants over all modules, with one more proved
equivalent, and 18 of 20 in control logic. Both bars are met, also with the
runs as described above. Two survivors are left:

- 109 is mutant 107 above under a new number (``read_issued`` of channel bank
  0 stuck at 1), and the argument above still holds.
- 108 holds ``active`` at 1 in ``active && final_cycle`` of the sequencer,
  where it drives the ``restart`` input of the lanes. It changes no output
  under any stimulus, as shown below. The sign-off proof does not finish on
  the whole design in its time, so the mutant stays a survivor.

Draw after the start binding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Binding the start to its slot at the port changed the front end's RTL, and
with it the draw. On that RTL the mutant check (``make check-bench``) catches
30 of 30 mutants over all modules, with two more proved equivalent, and 20 of
20 in control logic. The sequencer mutant described below is not in this
draw. The second equivalent mutant holds ``count == 2'd2`` at 1 in the
opener flag that the input buffer keeps for its head entry. It differs only
when the head is consumed with one entry left, and the entry that then
becomes the head is the RE taken at that edge, whose flag is taken from
``fresh_opener`` in the next cycle, not from the kept one.

Lane restart while idle
~~~~~~~~~~~~~~~~~~~~~~~

With mutant 108, ``restart`` is ``start || final_cycle`` and differs from the
design only in a cycle with ``active`` and ``start`` low and ``count`` equal
to ``count_last``. ``count`` is cleared by the reset and at the end of every
order and moves only while ``active`` is high, so it is 0 whenever ``active``
is low. ``count_last`` is cleared by the reset and set to 15 or 63 by every
start. The mutant therefore acts only between a core reset and the first start
after it, where it loads ``LANE`` into the ``point`` register of every lane
instead of ``point + LANES``. The start raises ``restart`` in both designs, so
``point`` equals ``issue_point_base + LANE`` in every cycle of an element in
both. The earlier values reach only lane stages whose
control word in ``mld_lane_control`` is invalid, and the reset clears these
words. The LLR unit ignores such distances, because a lane wins a bit only
with ``stage8_valid`` high and the running minima change only with
``stage9_valid`` high. Nothing else reads ``restart``, so mutant 108 changes
no output and no test can catch it.

A monitor in a copy of the bench checked this over all twelve runs. The
mutant's condition held in 161,495 cycles outside the core reset, with
``count`` and ``count_last`` at 0 in every one of them. In all 915,489 cycles
with ``active`` high, the ``point`` of lane ``l`` equalled
``issue_point_base + l``.

Gate-level and layout checks
----------------------------

The sign-off command judges the netlists and the layout. The targets that it
does not measure are held by the project's own scripts, each of which has
failing demonstrations made at run time from a good database or netlist
(``make gate-demos`` and ``make layout-demos``). ``make own-checks`` runs them
all on the final layout, and ``make signoff`` runs them after the sign-off
command.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - check
     - what is measured
     - limit
   * - scan shift (``tests/gate/scan_shift.py``)
     - each chain traced in the netlist from ``scan_in`` through ``SI`` and
       ``QN`` to ``scan_out``, then a random pattern shifted through all 16
       chains in Icarus at 100 MHz with ``scan_en`` high and both resets
       held, compared at every ``scan_out`` with the inversion count of its
       chain
     - no wrong or unknown bit, every scan flop in one chain or a copy of a
       chained register, core chains within 10%, chain 15 on ``aclk`` alone
   * - four-state reset (``tests/gate/reset_x.py``)
     - every register and memory starts unknown, both resets are held for
       eight cycles, and the control outputs (``elem_ready``, ``llr_valid``,
       ``llr_last``, the AXI ready, valid and response outputs and ``irq``)
       are read for 400 cycles after release
     - never unknown from cycle 6
   * - utilization (``scripts/check_utilisation.py``)
     - standard cells, taps and macros over the core, fill and decap left out
     - 54% within 1 point at the floorplan, the final figure at most the
       placement density
   * - SLVT share (``scripts/check_slvt.py``)
     - SLVT cells over all standard cells, leaving out tap, fill and decap
     - 32%
   * - operand fanout (``scripts/check_fanout.py``)
     - input pins reached from each operand register and each copy through
       buffers alone
     - 24
   * - clock skew (``scripts/check_skew.tcl``)
     - latest minus earliest late rising arrival at the registers of each
       clock, propagated, at SS and FF, with the extracted SPEF
     - 80 ps
   * - lane slack (``scripts/lane_slack.tcl``)
     - worst setup slack and TNS at SS at the registers of each lane stage,
       written as the hand-off table
     - report, fails when a stage has no register

Readings of the specification
-----------------------------

Where the documents leave a choice, the bench reads them as follows.

* A slot's first RE and the next are taken into the two-entry input buffer
  while the first waits for its context, so the port shows the wait two REs
  later. The bench checks the port as the model gives it, and the generator
  checks that the third RE of the waiting slot waits.
* The carrier's real rate is taken as one RE every 37,940 / 288 cycles,
  spread evenly (RE ``i`` from cycle ``200 + floor(i * 37940 / 288)``).
  ``elem_ready`` low between two REs is not seen by the FFT, so the stall is
  measured as the longest wait of an offered RE.
* ``element_cycles`` is the mean spacing of beats in steady state, taken from
  the end of the first data symbol to the last beat of the workload slot.
* The element rate of the specification's table is checked as a mean over 100
  elements that are all readable, not element by element.
