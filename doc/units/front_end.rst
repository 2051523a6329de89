Front end
=========

The front end (``mld_front_end``) takes the REs from the FFT, keeps the slot
configuration, sends the DMRS symbols to the DMRS estimator and writes the
data REs into the resource grid. It reads the grid back in arrival order,
interpolates the channel estimates for every data RE and hands the element
(``y`` and its channel word) to the QR unit. It contains the DMRS estimator
(:doc:`dmrs_estimator`), the four grid SRAMs and the two channel SRAMs. It has
no clock gate of its own.

.. list-table:: Modules
   :header-rows: 1

   * - module
     - content
   * - ``mld_front_end``
     - connects the modules below, the estimator and the SRAM wrappers
   * - ``mld_input_buffer``
     - two-entry skid buffer at the element port, ``elem_ready``, the opener
       flag of each entry
   * - ``mld_slot_control``
     - start toggle, pending set, port count, bound set, ``act_*`` fields,
       the two slot contexts
   * - ``mld_input_sequencer``
     - slot and symbol position, routing of each RE, grid write, DMRS stream,
       channel bank release, readable limit, error events
   * - ``mld_grid_memory``
     - four grid SRAM wrappers and their port multiplexers
   * - ``mld_channel_memory``
     - two channel SRAM wrappers, written by the estimator, read for elements
   * - ``mld_grid_reader``
     - walk over slots and data symbols, element schedule, read pointers
   * - ``mld_interp_datapath``
     - grid word and estimate registers, three averagers, element register
   * - ``mld_interp_average``
     - ``rnd(a + b, 1)`` on the eight parts of two channel words

Ports
-----

Every output is a register except ``elem_ready``, which is its register gated
by ``rst_core``. ``ctx_weight0``, ``ctx_weight1`` and ``noise_measured`` are
the estimator's registers.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_core``, ``scan_en``
     - in
     - 1
     - core clock, synchronous reset, test enable (to the estimator)
   * - ``elem_data``, ``elem_valid``, ``elem_first``
     - in
     - 64, 1, 1
     - RE from the FFT
   * - ``elem_ready``
     - out
     - 1
     - an RE is taken when ``elem_valid`` and ``elem_ready`` are high
   * - ``cfg_*``, ``start_toggle``, ``bus_in_reset``
     - in
     - 105, 1, 1
     - slot configuration and start from the bus interface
   * - ``start_pending``, ``slot_active``
     - out
     - 1
     - a pending set is loaded, a slot is being received
   * - ``event_misplaced_first``, ``event_missed_slot``
     - out
     - 1
     - error events, high for two cycles
   * - ``noise_measured``
     - out
     - 32
     - ``v_meas`` of the latest measured symbol
   * - ``el_valid``, ``el_ready``
     - out, in
     - 1
     - element handshake with the QR unit
   * - ``el_y``, ``el_h``, ``el_ctx``, ``el_last``
     - out
     - 64, 128, 1, 1
     - RE, interpolated channel word, slot context, last data RE of the slot
   * - ``ctx_qam256``, ``ctx_weight0``, ``ctx_weight1``
     - out
     - 2, 24, 24
     - modulation and LLR weight of each context
   * - ``ob_push``, ``ob_last``, ``ob_ctx``
     - in
     - 1
     - LLR beats from the lane zone, ``ob_last`` frees the beat's context

Input port
----------

REs enter a two-entry skid buffer. ``elem_ready`` is a register that is high
when fewer than two entries remain after the clock edge, so an RE offered
while the head is held is never lost. The port is ``ready and not rst_core``,
because the register alone would still be high in the first cycle of a core
reset. The register is low during the reset and rises in the second cycle
after it. The head entry is handled by the input sequencer, which consumes it
or holds it for a reason listed under `elem_ready hold conditions`_.

Both entries take ``elem_data`` and ``elem_first`` whenever they are free,
whether or not an RE is offered, because an entry that is not counted is never
read. The port inputs therefore reach the entries through at most two
multiplexers, and the sequencer's decision drives only the last one of the
head. Each entry also holds an opener flag (see `Slots and contexts`_).
``fresh`` is high in the cycle after an RE is taken, and ``fresh_first`` is
the ``elem_first`` of that newest entry.

Slots and contexts
------------------

The core keeps a copy of ``start_toggle``. At the first edge at which the two
differ, every ``cfg_*`` field is loaded into the pending set together with
``12*n_rb - 1``, and ``start_pending`` rises. During ``rst_core`` or
``bus_in_reset`` the copy follows the toggle and ``start_pending`` is
cleared.

Slot control counts the REs of the slot being received at the port.
``port_left`` holds the number of its REs still to come, and a slot is open
at the port while ``port_left`` is not zero. The RE taken at an edge is
decided in the next cycle, from registers alone, so that no port input reaches
the wide enables behind the decision. ``fresh_opener`` is high when
``fresh_first`` is high, no slot is open, ``start_pending`` is high and
``bus_in_reset`` is low. With ``fresh`` and ``fresh_opener`` high
(``opening``) the newest RE opens the slot and the pending start is bound to
it at the next edge:

* ``port_left`` is loaded with ``168*n_rb - 1``,
* ``start_pending`` falls, and
* the pending set is copied into the bound set (``bound_*``).

Every RE taken while the slot is open lowers ``port_left`` by one at the edge
after it is taken, also one with ``elem_first``. The bound set holds the configuration of the slot opened
last until it is activated, so a new start can load the pending set while
that slot waits, and neither a start nor a bus reset after the binding
touches the slot. The input buffer holds two REs and a slot has at least 168,
so a slot is always activated before the next one opens, and one bound set is
enough.

The newest entry's flag is ``fresh_opener`` while ``fresh`` is high, and the
entry holds it from the next edge on. The flag of the head entry is
``head_opener``. The input sequencer is idle or receiving. While
idle, the head RE is treated as below.

.. list-table::
   :header-rows: 1

   * - ``head_opener``
     - ``head_first``
     - action
   * - 1
     - 1
     - slot activated, RE kept for the next cycle
   * - 0
     - 0
     - RE dropped
   * - 0
     - 1
     - RE dropped, ``event_missed_slot``

At activation the bound set is copied into the next context and into the
``act_*`` fields of the estimator (the pending set itself in the cycle of
``opening``, while the bound set loads), ``act_valid`` is high for one cycle and
``slot_active`` rises. The RE stays in the buffer and is handled in the next
cycle as RE 0 of symbol 0. While receiving, every RE is counted, and one with
``elem_first`` anywhere but at RE 0 of symbol 0 raises
``event_misplaced_first`` when it is consumed. After the last RE of symbol 13,
``slot_active`` falls and the input is idle again. The port count and the
sequencer's position cover the same REs, so every RE that reaches the head
while the input is idle was taken while no slot was open. Both events are
stretched to two cycles so that ``aclk`` samples them.

Slots use contexts 0 and 1 in turn, starting with 0 after a core reset.

.. list-table:: Context registers (one set per context)
   :header-rows: 1

   * - register
     - width
     - use
   * - ``ctx_qam256``
     - 1
     - to the QR unit and the lanes
   * - ``ctx_last_k``
     - 9
     - ``12*n_rb - 1``, last subcarrier of a symbol
   * - ``ctx_dmrs_mask``, ``ctx_data_mask``
     - 14 each
     - symbol masks for the element read
   * - ``ctx_base``
     - 1
     - channel bank of the slot's first DMRS symbol
   * - ``ctx_busy``
     - 1
     - set at activation, cleared by ``ob_push`` with ``ob_last`` of the
       context

A slot's opening RE is held at the head while the context that it would load
is busy, that is until the last LLR beat of the slot two back has been pushed.
It is also held while the estimator still works on a DMRS symbol, because the
estimator reads ``act_*`` while it finishes a slot's last DMRS symbol.

Symbols
-------

The position of the head RE is kept as symbol ``l`` and subcarrier ``k``, and
two copies of the masks are shifted right at every symbol end, so that bit 0
classifies the current symbol. Two flags hold ``k = 0`` and
``k = 12*n_rb - 1`` for the head, updated with ``k``, so that no comparison
of ``k`` lies in front of the decision. REs of DMRS symbols go to the
estimator, REs of data symbols go to the grid and all others are dropped.

Every RE of a DMRS symbol, even and odd, is loaded into the ``dm_*`` register
when it is empty or being taken by the estimator, and ``dm_valid`` rises. The
RE itself, ``dm_k``, ``dm_symbol`` and ``dm_end`` follow the head whenever the
register is free, because the estimator reads them only with ``dm_valid``.
DMRS symbols go to the channel banks in turn, 0 and 1, and the alternation
runs on across slots. ``dm_bank`` and ``dm_measure`` (first DMRS symbol of the
slot) are set with RE 0 of a symbol, and ``dm_end`` marks RE
``12*n_rb - 1``. RE 0 of a DMRS symbol is loaded only when

* the estimator has finished the previous DMRS symbol (``est_done`` seen), and
* its bank is released (see `Channel bank release`_).

Later REs of the symbol wait only for the ``dm_*`` register. After
``act_valid`` and after every ``dm_end`` the estimator keeps ``dm_ready`` low
while it advances its sequence generator (105 to 315 cycles), and the RE
waits in the ``dm_*`` register.

Resource grid ring
------------------

Data REs are packed two to a word: the even subcarrier is kept in a register,
and with the odd one the 128-bit word (even RE in bits 63:0) is written
through a write register in the next cycle. The even register follows the
head while ``k`` is even, and the write register and its address load in
every cycle, since the macro samples them only in the cycle that follows
the odd RE. Every symbol has an even number of REs, so a word never spans
two symbols. The grid is a ring of 1024 words.
Word ``w`` lies in grid SRAM ``w mod 4`` at address ``floor(w / 4) mod 256``,
so consecutive words sit in different macros. A read meets the write only
when both address the same macro in the same cycle. The write always takes
the port and the read is retried in the next cycle. Writes come at most every
other cycle, so a read waits one cycle at most.

.. list-table:: Ring pointers
   :header-rows: 1

   * - pointer
     - width
     - meaning
   * - ``wp``
     - 11
     - words written (the write register loads word ``wp``)
   * - ``limit``
     - 11
     - words that may be read
   * - ``read_element``
     - 12
     - next element to read, in word ``read_element / 2``
   * - ``ring_words``
     - 11
     - words written and not yet captured by the reader
   * - ``done_elements``
     - 12
     - elements whose channel words have been used
   * - ``mark0``, ``mark1``
     - 11
     - ``wp`` after the last word that needs the current contents of each
       channel bank

The pointers count modulo 2048 words (4096 elements), twice the ring.
``ring_words`` rises with every write and falls with every grid word that
the reader captures, and the ring is full at 1024. Both steps are formed from
the register, so that the write decision only selects one of them, and
``wp`` advances in the same way.

Readable limit
--------------

A data symbol may be read once the DMRS symbol that it needs last has been
estimated: the next DMRS symbol of the slot if there is one, else the
previous one. Readability therefore grows in arrival order, and one pointer
``limit`` describes it. Because RE 0 of a DMRS symbol waits for the previous
``est_done``, at most one DMRS symbol is in estimation, and ``limit`` needs
three registers besides ``wp``:

* ``est_busy``, set with RE 0 of a DMRS symbol and cleared by ``est_done``,
* ``tail``, high while the data being written needs the latest DMRS symbol
  that has arrived, which is the case after the last DMRS symbol of a slot,
* ``boundary``, the value of ``wp`` where data that needs a later DMRS
  symbol begins.

.. list-table::
   :header-rows: 1

   * - event
     - update
   * - RE 0 of a DMRS symbol that is the slot's last
     - ``tail`` set
   * - RE 0 of any other DMRS symbol
     - ``tail`` cleared, ``boundary`` = ``wp``
   * - last RE of a slot
     - ``tail`` cleared, ``boundary`` = ``wp``
   * - ``est_done`` with ``tail`` low
     - ``limit`` = ``boundary``
   * - ``est_done``, or no estimate in flight, with ``tail`` high
     - ``limit`` follows ``wp``

Data after a slot's last DMRS symbol is thus readable as soon as it is
written once that symbol has been estimated. Data before the first DMRS
symbol and between two DMRS symbols waits for the next ``est_done``.

Channel bank release
--------------------

A DMRS symbol overwrites the bank that holds the DMRS symbol two before it.
Every element that needs that symbol has been written before the DMRS symbol
that follows it in the same slot, or before its slot ends. At that point
``wp`` is stored as the bank's mark and the bank is marked as waiting. The
wait ends when ``done_elements`` reaches ``2 * mark``, and RE 0 of the next
DMRS symbol for that bank is held until then. Data of the next slot that
arrives before its first DMRS symbol needs the new estimates, not the old
ones, so it is not counted. ``done_elements`` advances only after the last
channel word of an element has been used, and elements that need the new
estimates are read only after their ``est_done``, so the reader never reads a
bank while the estimator writes it.

Element read
------------

The reader walks the slots in the order of their contexts. At the first word
of a slot it loads the context's masks (one cycle), then shifts through the
symbols one per cycle until it reaches a data symbol. For that symbol it
registers whether one or two banks are needed and which. With ``base`` the
slot's first bank and ``n`` the number of DMRS symbols before the data
symbol, the next DMRS symbol is in bank ``base xor (n mod 2)`` and the
previous one in the other bank. A symbol with DMRS symbols on both sides
needs both banks.

Each element then runs through a fixed schedule. Step 0 waits until the
element's word is below ``limit``, no other element is in flight, the element
register is empty or being taken, and, for an even element, the grid write
does not use the same macro.

.. list-table:: Element schedule
   :header-rows: 1

   * - step
     - work
   * - 0
     - grid read of the word (even element), read of comb position ``m`` in
       each needed bank
   * - 1
     - odd element with ``m < 6*n_rb - 1``: read of ``m + 1`` in each needed
       bank
   * - 2
     - grid word captured (even element), ``H(m)`` captured per bank
   * - 3
     - each bank: ``Hf = rnd(H(m) + H(m + 1), 1)`` where ``m + 1`` was read
   * - 4
     - both banks needed: ``rnd(Hf0 + Hf1, 1)`` into the estimate register of
       bank 0
   * - 5
     - ``el_h`` loaded from the estimate register of the bank that holds the
       result, ``el_y`` with the low or high half of the word
   * - 6
     - ``el_valid`` high

Each of the three averages has its own averager, so that the step decode
only enables registers and selects nothing in front of an adder. The channel
read data of ``m + 1`` is used in step 3 without a register of its own,
which the wrappers allow because neither bank is read again before the next
element. The odd element of a word reuses the grid word captured for the
even one.

An element is presented six cycles after its step 0, and with ``el_ready``
high the next element follows every six cycles, four times the rate that the
QR unit can take (one element in 24 cycles). After the odd RE of a word is
taken in cycle ``c`` in the tail of a slot, the word is written in ``c + 2``,
the read is retried once because it meets that write, and the even element is
valid from ``c + 9``. The first element of a slot adds the context load and
one cycle per symbol before the first data symbol.

``el_last`` is set on the last subcarrier of the slot's last data symbol.
The grid words carry no context bit. Slots enter and leave the ring in order,
so the reader knows the context of every word from its own walk.

elem_ready hold conditions
--------------------------

``elem_ready`` falls when the head RE is held and a second RE has been taken
behind it. The head RE is held in these cases.

.. list-table::
   :header-rows: 1

   * - head RE
     - held while
   * - ``head_opener`` while idle
     - one cycle for the activation, then while the next context is busy or
       a DMRS symbol is in estimation
   * - RE 0 of a DMRS symbol
     - the previous DMRS symbol has no ``est_done`` yet, or the bank waits
       for its last elements, or the ``dm_*`` register is full
   * - any other RE of a DMRS symbol
     - the ``dm_*`` register is full (``dm_ready`` low)
   * - odd RE of a data symbol
     - the ring holds 1024 words
   * - any RE
     - ``rst_core`` is high (the port is low and nothing is taken)

Deadlock
--------

A held RE always waits for something that does not depend on the input. The
ring holds at most six data symbols that wait for a DMRS symbol that has not
arrived, because the slot configuration allows at most six data symbols
before the first DMRS symbol and between two of them. At 24 RBs that is
1728 REs in 864 words, so at least 160 readable words remain in a full ring,
and the reader frees them. A bank waits only for elements that arrived before
the DMRS symbol that precedes it, and those need only estimates that are
finished or will finish a fixed time later. Data after a slot's last DMRS
symbol is readable and drains at the QR unit's rate. Legal masks therefore
cannot deadlock the input. A configuration without a DMRS symbol or without a
data symbol would, and the bus interface refuses it.

Longest elem_ready stall
------------------------

The reference case is 24 RBs, 256-QAM, four lanes, DMRS in symbols 3 and 10,
data in symbols 1, 2, 4 to 9, 11 and 12, three slots back to back at the
carrier's rate of one symbol of 288 REs every 37,940 cycles. Data symbols 4
to 9 (1728 elements) become readable when symbol 10 has been estimated. They
must have been read before symbol 3 of the next slot may overwrite the bank
of symbol 3, which leaves six symbols (227,640 cycles) for 221,184 cycles of
lane work, plus the 64 elements that the R queue holds. Symbols 11 and 12 of
the slot and symbols 1 and 2 of the next wait in the ring meanwhile.

``tests/unit/front_end/stall.py`` runs the front-end model with the DMRS
estimator model and a timing model of the QR unit (one element in 24 cycles,
60 cycles of latency), the 64-entry R queue and the lanes (128 cycles per
element, LLR beat 12 cycles after the last candidate). It prints the figures
below.

.. list-table::
   :header-rows: 1

   * - RE arrival
     - longest ``elem_ready`` low
     - ring peak
     - bank released before its DMRS symbol
   * - spread evenly (one RE every 131.7 cycles)
     - 0 cycles
     - 864 words
     - 14,957 cycles or more
   * - burst of 288 REs at the start of each symbol
     - 1 cycle (activation of a slot)
     - 864 words
     - 52,478 cycles or more

With REs spread evenly the FFT never sees ``elem_ready`` low. In a burst, the
one-cycle activation step lowers it for one cycle at each slot's first RE.

With three lanes (172 cycles per 256-QAM element, ``--lane-cycles 172``) the
lanes need 297,216 cycles for symbols 4 to 9, and symbol 3 of every later
slot waits for its bank. The front-end model, with the timing models of the
QR unit and the lanes above, then estimates that ``elem_ready`` is low for
58,042 cycles (1.53 symbols) per slot with REs spread evenly, or 20,651
cycles with bursts. In the model the average rate suffices, and over six
slots the wait is the same in every slot from the second on.

Interpolation
-------------

The arithmetic is the one of the specification, section Interpolation, on the
eight 16-bit parts of a channel word. ``mld_interp_average`` forms
``a + b`` and ``a + b + 1`` in 17 bits side by side and halves the second
when the first is not negative, which is ``rnd(a + b, 1)``. The result always
fits in 16 bits. The
Python function ``interpolate(k, n_rb, estimates)`` in ``model/front_end.py``
gives the same word from one or two lists of channel words.

Reset
-----

``rst_core`` clears every register of the unit, drops the slot in progress
and the pending set, and restarts contexts, banks and the ring at 0. The SRAM
contents are not cleared, and nothing reads a word before it is written
again. ``bus_in_reset`` clears only ``start_pending``. The port count, the
bound set and every slot already opened are kept.

Model and unit test
-------------------

``FrontEnd`` in ``model/front_end.py`` follows the model API and is
cycle-exact. It keeps a mirror of the core reset synchroniser, as the output
buffer does, so that its ``elem_ready`` is the gated port. The estimator is a
separate unit, and the top-level model composes the two.

``tests/unit/front_end/generate.py`` runs the model with the estimator model
and a small environment and writes each case into ``tests/cases/front_end/``.
Software issues each start once the previous one has been taken, the RE data
is an xorshift sequence, ``el_ready`` comes from a 16-bit LFSR, and every
element taken is answered by ``ob_push`` a fixed delay later. The testbench
makes the data, ``el_ready`` and ``ob_push`` the same way, so the case files
hold only the RE timing, the starts and resets, the configuration and the
expected outputs. Before it writes a case, the generator checks the model's
elements against a second derivation that applies the slot rules of the
specification to the REs that were taken and to the estimates at each
``est_done``. It also checks that no context is loaded while in use and
counts the error events against the slot rules.

``front_end_tb.sv`` drives ``mld_front_end`` with the real estimator. In every
cycle it compares ``elem_ready``, ``el_valid``, the status outputs, the
weights and ``noise_measured`` with the model, and it compares every element
and the cycle in which it is taken. ``tests/unit/front_end/run.py``
generates the cases, builds the testbench with Verilator under
``build/front_end/`` and runs them.

.. list-table:: Cases
   :header-rows: 1

   * - case
     - content
   * - ``typical_two_rb``
     - 2 RBs, DMRS 3 and 10, two slots back to back, bank waits
   * - ``dmrs_first_one_rb``
     - 1 RB, nonzero first RB, DMRS in symbol 0 and 13 data symbols after it
   * - ``data_before_dmrs``
     - first RB 273, six data symbols before a single DMRS symbol, override
   * - ``six_between``
     - six data symbols between two DMRS symbols, two layouts
   * - ``single_dmrs_last``
     - one DMRS symbol in symbol 13, three slots, activation waits for it
   * - ``context_hold``
     - four slots, LLR beats 1500 cycles late, third slot waits for context 0
   * - ``missing_first``
     - REs without ``elem_first``, ``elem_first`` with no start pending
   * - ``early_first``
     - ``elem_first`` inside a slot, REs of a cut slot dropped
   * - ``resets``
     - core reset in mid-slot, bus reset with a start pending
   * - ``ring_full``
     - 24 RBs with ``el_ready`` low for 4000 cycles so that the ring fills,
       the next slot's ``elem_first`` behind a held RE, and a 12-RB slot
       that takes the word pointers past 2048
   * - ``bank_wait``
     - DMRS 1, 2 and 8, slow ``el_ready``, the third DMRS symbol waits

Every case passes, and each run takes under a second. The testbench fails
when the rounding of the averager is changed, when the context check is
removed from the activation, when a bank is released early and when the ring
is taken as full one word early.

Choices where the specification is open
---------------------------------------

* The specification speaks of the 16 parts of a channel word. The word has
  eight 16-bit parts (four complex values), and all eight are interpolated.
* ``slot_active`` is high while a slot is being received, from its activation
  to its last RE.
* The specification says that the context number travels with every grid
  word. The words hold two REs and no context bit. The reader derives the
  context from the order of the slots, which gives the same ``el_ctx``.
* A channel SRAM is overwritten once the front end has read the estimates
  for every element that needs them, because the front end, not the QR unit,
  reads the channel SRAMs.
* The specification binds a start to its slot when the slot's first RE is
  taken at the port. Slot control makes that decision in the cycle after the
  transfer from its own count of the slot's REs (``port_left``), and the
  decision travels through the input buffer with the RE as the opener flag.
  The configuration
  waits in the bound set until activation copies it into the context and the
  ``act_*`` fields, so the sequencer and the estimator never read the pending
  set. A bus reset cancels a start only until the cycle after its first RE
  has been taken (``bus_in_reset`` is a term of ``fresh_opener``).
