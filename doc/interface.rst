Interface
=========

Gimhaero-MLD has two clock domains. The core domain runs on ``clk`` and
contains the element port, the detector and the LLR port. The bus domain runs
on ``aclk`` and contains the AXI4-Lite register port, the register file and
the interrupt. ``aclk`` is ``clk`` divided by two outside the block, and its
rising edges coincide with every other rising edge of ``clk``. Every path
between the two domains is timed as a single-cycle path of ``clk``.

Cycles are counted in ``clk``. Cycle ``n`` lies between rising edges ``n`` and
``n + 1``, and ``aclk`` rises with the even edges. A transfer on a valid and
ready pair happens at the rising edge that ends a cycle in which both are
high. On the register port both are held for a whole ``aclk`` cycle, so a
transfer happens only at an even edge.

Ports
-----

The reset value is the value of an output from the second edge of its clock
in reset on. The ready and valid outputs are low in every cycle of the reset.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 6 8 40

   * - port
     - dir
     - width
     - clock
     - reset value
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.0625 GHz at most
   * - ``aclk``
     - in
     - 1
     -
     -
     - bus clock, ``clk`` divided by two
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     -
     - core reset, active low
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     -
     - bus reset, active low
   * - ``elem_data``
     - in
     - 64
     - ``clk``
     -
     - resource element, ``y0`` in bits 31:0 and ``y1`` in bits 63:32, each
       as s16 I in the lower and s16 Q in the upper half
   * - ``elem_valid``
     - in
     - 1
     - ``clk``
     -
     - ``elem_data`` and ``elem_first`` are valid
   * - ``elem_ready``
     - out
     - 1
     - ``clk``
     - 0
     - the block takes the RE at the end of the cycle
   * - ``elem_first``
     - in
     - 1
     - ``clk``
     -
     - the RE is the first of a slot
   * - ``llr_data``
     - out
     - 96
     - ``clk``
     - undefined
     - sixteen 6-bit LLRs, in the beat format of the specification
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - 0
     - ``llr_data`` and ``llr_last`` are valid
   * - ``llr_ready``
     - in
     - 1
     - ``clk``
     -
     - the decoder takes the beat at the end of the cycle
   * - ``llr_last``
     - out
     - 1
     - ``clk``
     - 0
     - the beat belongs to the last data RE of its slot
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``aclk``
     -
     - write byte address, bits 1:0 ignored
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``aclk``
     -
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``aclk``
     - 0
     - write address taken
   * - ``s_axi_wdata``
     - in
     - 32
     - ``aclk``
     -
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``aclk``
     -
     - byte enables of ``s_axi_wdata``
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``aclk``
     -
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``aclk``
     - 0
     - write data taken
   * - ``s_axi_bresp``
     - out
     - 2
     - ``aclk``
     - 0
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``aclk``
     - 0
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``aclk``
     -
     - write response taken
   * - ``s_axi_araddr``
     - in
     - 12
     - ``aclk``
     -
     - read byte address, bits 1:0 ignored
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``aclk``
     -
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``aclk``
     - 0
     - read address taken
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk``
     - undefined
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``aclk``
     - 0
     - read response, OKAY (0) or SLVERR (2)
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``aclk``
     - 0
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``aclk``
     -
     - read data taken
   * - ``irq``
     - out
     - 1
     - ``aclk``
     - 0
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable and test enable of every clock gate, 0 in
       functional mode
   * - ``scan_in``
     - in
     - 16
     -
     -
     - scan chain inputs, unused until the chains are stitched
   * - ``scan_out``
     - out
     - 16
     -
     - 0
     - scan chain outputs, tied low until the chains are stitched

Every output is a register output or, for the handshake outputs gated by a
reset, the AND of a register with the inverted reset of its own domain.

Element port
------------

An RE is taken in every cycle in which ``elem_valid`` and ``elem_ready`` are
both high, and in no other cycle. ``elem_valid`` may fall again before the RE
has been taken, which withdraws the offer. ``elem_ready`` is a register of the
front end and is low in every cycle in which the core is in reset. The
conditions under which the front end holds ``elem_ready`` low (a full input
buffer, a DMRS symbol waiting for its channel bank or the estimator, a slot's
first RE waiting for its context, a full resource grid) are given in the front
end chapter (:doc:`units/front_end`).

The front end counts the REs of the slot being received at the port, which
are the ``168 * N_RB`` REs (14 symbols of ``12 * N_RB``) from its first RE
on. An RE with ``elem_first`` taken at ``clk`` edge ``t`` while no slot is
open at the port opens the slot if a start is pending at edge ``t + 1``, and
the start is bound to the slot at that edge. A start is pending at edge
``t + 1`` when the core holds a pending start and ``rst_bus`` is low, both as
sampled at ``t + 1``. A start performed at ``aclk`` edge ``s`` sets the core's
pending start at ``clk`` edge ``s + 1``, so it is pending at ``t + 1`` when
``s <= t - 1`` and no reset has cleared it. At the binding edge the core's
pending start is cleared and its configuration is copied into the slot's own
configuration set, so a new start can be accepted while the slot waits.
Nothing about the slot depends on the bus domain after edge ``t + 1``.

The first RE then waits in the two-entry input buffer, behind any older RE,
until its slot context is free and the DMRS estimator has finished its
symbol, and the slot then becomes active. ``elem_ready`` is low while the
buffer is full.

With four lanes and REs at the carrier's rate (24 RBs, 256-QAM, DMRS in
symbols 3 and 10, ten data symbols, one symbol of 288 REs every 37,940
cycles), the longest time that ``elem_ready`` stays low is 0 cycles with the
REs of a symbol spread evenly and 1 cycle (at each slot's first RE) with a
symbol's REs in one burst. The FFT needs no storage beyond its own output
register for this case. Bench run ``test=realtime`` checks the even case.

REs without ``elem_first`` that are taken while no slot is open are dropped.
An RE with ``elem_first`` that is taken while no slot is open and no start is
pending is a missed slot. It is dropped and sets ``ERROR.MISSED_SLOT``. An RE
with ``elem_first`` that is taken while a slot is open is a misplaced first.
It sets ``ERROR.MISPLACED_FIRST`` and is processed as an ordinary RE of the
open slot. Either RE, taken at ``clk`` edge ``t`` into an empty input buffer,
sets its bit at edge ``t + 2`` or ``t + 3``, whichever is an ``aclk`` edge. An
RE that waits in the input buffer, behind an older RE or as a misplaced first
held at the head, sets its bit later by the time that it waits.

LLR port
--------

The output buffer is a four-entry FIFO. Its head drives ``llr_valid``,
``llr_data`` and ``llr_last`` from registers. A beat pushed by the LLR unit in
cycle ``n`` is valid at the port from cycle ``n + 1``, and a beat leaves in
every cycle in which ``llr_valid`` and ``llr_ready`` are both high. The next
beat, if any, is valid in the following cycle, so the port can pass one beat
per cycle. Beats leave in the order in which the REs arrived. ``llr_valid`` is
low in every cycle in which the core is in reset, and a core reset empties the
buffer. ``llr_data`` is undefined while ``llr_valid`` is low.

Register port
-------------

The register port is an AXI4-Lite slave with a 12-bit byte address and 32-bit
data, without ``PROT`` signals. Address bits 1:0 are ignored. The port holds
one write and one read at a time, and the two are independent.

Writes
~~~~~~

The write address and the write data can arrive in either order or together.
``s_axi_awready`` is high while no write address is held and no write
response is waiting, and ``s_axi_wready`` likewise for the write data. Both
are low while the core is in reset (see `Resets`_).

A write is performed at the first ``aclk`` edge after both its address and
data transfers, provided the core was not in reset in the ``clk`` cycle before
that edge. Otherwise it waits. ``s_axi_bvalid`` rises at the edge at which
the write is performed, and the ready signals rise again at the edge at which
the response is taken. With ``s_axi_bready`` high, a write whose address and
data arrive together therefore takes three ``aclk`` cycles:

.. list-table::
   :header-rows: 1

   * - ``aclk`` edge
     - event
   * - ``E``
     - address and data transfers
   * - ``E + 1``
     - write performed, ``s_axi_bvalid`` rises
   * - ``E + 2``
     - response transfer, ready signals rise
   * - ``E + 3``
     - earliest address and data transfers of the next write

Each byte lane with its ``s_axi_wstrb`` bit set is written. Fields in lanes
whose strobe is clear keep their values. Writes to read-only registers and
reserved bits are ignored and answered OKAY. A write to an address outside the
register map is ignored and answered SLVERR.

Reads
~~~~~

A read takes its data at the ``aclk`` edge of its address transfer, from the
registers as they stand before that edge and from the core status of the
``clk`` cycle before it. ``s_axi_rvalid`` rises at that edge, and
``s_axi_arready`` rises again at the edge at which the data is taken, so with
``s_axi_rready`` high the port completes one read every two ``aclk`` cycles.
Reserved bits read 0. A read outside the register map returns 0 with SLVERR.

Throughput
~~~~~~~~~~

With ``s_axi_bready`` and ``s_axi_rready`` high the port completes one write
every three ``aclk`` cycles (177 M writes/s at 531.25 MHz) and, at the same
time, one read every two ``aclk`` cycles (266 M reads/s).

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - block identifier and lane count
   * - 0x004
     - ``CTRL``
     - WO
     - start command
   * - 0x008
     - ``STATUS``
     - RO
     - start pending, slot active, core in reset
   * - 0x00C
     - ``ERROR``
     - W1C
     - sticky error bits
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - interrupt enables
   * - 0x014
     - ``IRQ_STATUS``
     - W1C
     - interrupt causes
   * - 0x018
     - ``SLOT_COUNT``
     - RO
     - number of completed slots
   * - 0x01C
     - ``NOISE_MEASURED``
     - RO
     - measured noise variance of the latest slot
   * - 0x040
     - ``ALLOCATION``
     - RW
     - RB count and first RB
   * - 0x044
     - ``MODULATION``
     - RW
     - modulation and LLR scale
   * - 0x048
     - ``SYMBOLS``
     - RW
     - DMRS and data symbol masks
   * - 0x04C
     - ``SCRAMBLING``
     - RW
     - DMRS scrambling identity and slot number
   * - 0x050
     - ``NOISE_OVERRIDE``
     - RW
     - noise variance override value
   * - 0x054
     - ``NOISE_CONTROL``
     - RW
     - noise variance override enable

Every other address is outside the map. Bits not listed below are reserved.
The reset values of the configuration registers form a legal configuration:
24 RBs from RB 0, 256-QAM, LLR scale 1.0, DMRS in symbols 3 and 10, and data
in symbols 1, 2, 4 to 9, 11 and 12.

.. list-table:: ``ID`` (0x000)
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:16
     - ``MAGIC``
     - 0x4D4C
   * - 15:8
     - ``VERSION``
     - 0x01
   * - 7:0
     - ``LANES``
     - lane count of the build (3 to 5)

.. list-table:: ``CTRL`` (0x004)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``START``
     - writing 1 requests a start, see `Start command`_. Reads 0.

.. list-table:: ``STATUS`` (0x008)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``START_PENDING``
     - a start has been accepted and not yet bound to a slot, see
       `Start command`_
   * - 1
     - ``SLOT_ACTIVE``
     - a slot is active, from the end of its first RE's wait in the input
       buffer until its last RE leaves the buffer
   * - 2
     - ``CORE_IN_RESET``
     - the core domain is in reset

.. list-table:: ``ERROR`` (0x00C), reset value 0
   :header-rows: 1

   * - bits
     - field
     - set when
   * - 0
     - ``ILLEGAL_CONFIG``
     - a start is refused because the configuration is illegal
   * - 1
     - ``START_WHILE_PENDING``
     - a start is refused because a start is pending
   * - 2
     - ``MISPLACED_FIRST``
     - an RE with ``elem_first`` is taken while a slot is open, see
       `Element port`_
   * - 3
     - ``MISSED_SLOT``
     - an RE with ``elem_first`` is taken while no slot is open and no start
       is pending, and its slot is dropped
   * - 4
     - ``START_REFUSED``
     - a start is refused because ``MISSED_SLOT`` is set

.. list-table:: ``IRQ_ENABLE`` (0x010), reset value 0
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``SLOT_DONE``
     - enables ``IRQ_STATUS.SLOT_DONE``
   * - 1
     - ``ERROR``
     - enables ``IRQ_STATUS.ERROR``

.. list-table:: ``IRQ_STATUS`` (0x014), reset value 0
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``SLOT_DONE``
     - sticky, set when the beat with ``llr_last`` leaves the LLR port,
       write 1 to clear
   * - 1
     - ``ERROR``
     - 1 while any bit of ``ERROR`` is set, cleared through ``ERROR``

.. list-table:: ``SLOT_COUNT`` (0x018), reset value 0
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - ``COUNT``
     - slots whose last beat has left the LLR port, modulo 2\ :sup:`32`

.. list-table:: ``NOISE_MEASURED`` (0x01C)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - ``V_MEAS``
     - ``v_meas`` of the latest measured DMRS symbol, also when the override
       is used

.. list-table:: ``ALLOCATION`` (0x040)
   :header-rows: 1

   * - bits
     - field
     - reset value
   * - 4:0
     - ``N_RB``
     - 24
   * - 24:16
     - ``FIRST_RB``
     - 0

.. list-table:: ``MODULATION`` (0x044)
   :header-rows: 1

   * - bits
     - field
     - reset value
   * - 0
     - ``QAM256``
     - 1
   * - 15:8
     - ``LLR_SCALE``
     - 16

.. list-table:: ``SYMBOLS`` (0x048)
   :header-rows: 1

   * - bits
     - field
     - reset value
   * - 13:0
     - ``DMRS_MASK``
     - 0x0408
   * - 29:16
     - ``DATA_MASK``
     - 0x1BF6

.. list-table:: ``SCRAMBLING`` (0x04C)
   :header-rows: 1

   * - bits
     - field
     - reset value
   * - 15:0
     - ``N_ID``
     - 0
   * - 20:16
     - ``SLOT_NUMBER``
     - 0

.. list-table:: ``NOISE_OVERRIDE`` (0x050) and ``NOISE_CONTROL`` (0x054)
   :header-rows: 1

   * - register
     - bits
     - field
     - reset value
   * - ``NOISE_OVERRIDE``
     - 31:0
     - ``VALUE``
     - 0
   * - ``NOISE_CONTROL``
     - 0
     - ``OVERRIDE_EN``
     - 0

The fields and their legal values are those of the slot configuration in the
specification. The registers store any value, and the rules are checked when
a start is written.

Start command
-------------

A write of 1 to ``CTRL.START`` (with ``s_axi_wstrb[0]`` set) is checked at the
edge at which the write is performed. The start is refused if any of the
following holds, and each rule that fails sets its own bit in ``ERROR``:

.. list-table::
   :header-rows: 1

   * - rule
     - bit set
   * - the configuration is illegal
     - ``ILLEGAL_CONFIG``
   * - a start is pending, as ``STATUS.START_PENDING`` shows it
     - ``START_WHILE_PENDING``
   * - ``ERROR.MISSED_SLOT`` is set, or is being set at the same edge
     - ``START_REFUSED``

The configuration is legal when ``N_RB`` is 1 to 24, ``FIRST_RB + N_RB`` is at
most 275, ``SLOT_NUMBER`` is at most 19, both masks are nonzero and disjoint,
and no DMRS symbol has more than six data symbols between it and the previous
DMRS symbol (or the start of the slot). Data symbols after the last DMRS symbol
are not limited. Symbols in neither mask do not count.

An accepted start copies the configuration into the core's pending set one
``clk`` cycle after the write is performed. The next write is performed three
``aclk`` cycles later at the earliest, so software can rewrite the
configuration as soon as the start's response arrives.

``STATUS.START_PENDING`` is high from the edge at which the start is accepted
until the start is bound to a slot at ``clk`` edge ``t + 1``, where ``t`` is
the edge at which the slot's first RE is taken (see `Element port`_), or until
either reset clears the pending start. A ``STATUS`` read whose address is
taken at edge ``t + 2`` or ``t + 3``, whichever is an ``aclk`` edge, or later
shows ``START_PENDING`` low unless a later start has been performed. A start
performed at that edge or later is checked as not pending.

A refused start changes nothing but ``ERROR`` and is answered OKAY. Software
clears ``ERROR.MISSED_SLOT`` to allow starts again.

Interrupt
---------

``irq`` is a register, loaded at every ``aclk`` edge with the OR of
``IRQ_STATUS`` AND ``IRQ_ENABLE`` as they stand before the edge. It therefore
rises one ``aclk`` cycle after an enabled cause is set and falls one ``aclk``
cycle after the last enabled cause is cleared or disabled.

The core's events (misplaced first, missed slot, slot done) are sampled at
``aclk`` edges. Each lasts at least two ``clk`` cycles, so every event is
seen. The slot-done event lasts exactly two, so ``SLOT_COUNT`` counts each
slot once. The error events set their bits at the edge that samples them.
The slot-done event is registered at that edge and takes effect one
``aclk`` edge later. When the beat with ``llr_last`` leaves the port at edge
``m``, the event is sampled at edge ``m + 1`` or ``m + 2``, whichever is an
``aclk`` edge, and ``IRQ_STATUS.SLOT_DONE`` is set and ``SLOT_COUNT``
incremented at edge ``m + 3`` or ``m + 4``. An event sampled while ``rst_bus``
is high is lost, and so is a slot-done event that would take effect while it
is high.

Resets
------

``rst_n`` and ``aresetn`` are each passed through two flip-flops in their own
clock, on both edges. The core domain is in reset (``rst_core``) from the
second ``clk`` edge at which ``rst_n`` is sampled low until the second at which
it is sampled high, and the bus domain (``rst_bus``) likewise on ``aclk``
edges with ``aresetn``. Every register resets synchronously. A reset pulse
must last at least three cycles of its own clock (three ``clk`` cycles on
``rst_n``, three ``aclk`` cycles on ``aresetn``). Both resets must be applied
after power-up. The outputs of a domain are defined from the second edge of
its clock in reset on.

No port completes a transfer while the logic behind it is in reset.
``elem_ready`` and ``llr_valid`` are low in every cycle of ``rst_core``. The
register port's ready and valid outputs are low in every cycle of
``rst_bus``. In the first ``aclk`` cycle after ``rst_bus`` ends,
``s_axi_arready`` is high, and so are ``s_axi_awready`` and ``s_axi_wready``
unless the core was in reset in the ``clk`` cycle before that ``aclk`` cycle.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the core domain: the slot in progress, the pending start,
both slot contexts, the resource grid, the queues, the lanes and the output
buffer. The register file keeps its contents, and the configuration written
before the reset is used by the next start. After the reset the front end
drops REs until an RE with ``elem_first`` is taken while a start is pending.

While the core is in reset, ``s_axi_awready`` and ``s_axi_wready`` are low, so
that no start is taken and lost. They fall at the first ``aclk`` edge after a
``clk`` cycle in reset and rise at the first ``aclk`` edge after a ``clk``
cycle out of reset. A write whose transfers completed before they fell waits
and is performed after the reset. Reads complete as usual, and
``STATUS.CORE_IN_RESET`` reads 1. A start performed at the edge at which the
core reset asserts, or earlier, is cleared by the reset like any pending
start. ``STATUS.START_PENDING`` can still read 1 at the ``aclk`` edge after a
start performed at the edge at which the core reset asserts.

Bus reset alone
~~~~~~~~~~~~~~~

A bus reset restores every register to its reset value, clears ``ERROR``,
``IRQ_STATUS``, ``SLOT_COUNT`` and ``irq``, and drops a write or read in
progress without a response. With ``t`` the ``clk`` edge at which the slot's
first RE is taken, it cancels a pending start when ``rst_bus`` is high at edge
``t + 1``, or at an earlier ``clk`` edge while the start is pending. That
first RE is then a missed slot, and its ``MISSED_SLOT`` event is lost if it is
sampled while ``rst_bus`` is high. A bus reset whose ``rst_bus`` is first high
at edge ``t + 2`` or later leaves the slot alone. The slot is received and detected on
its own context, and its beats leave the LLR port as usual. No further slot
starts until software writes a new start after the reset.

Where requests meet
-------------------

The requests of a row meet at one ``aclk`` edge unless the row gives their
edges.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests
     - outcome
   * - a read and a write of one register
     - the read returns the value before the write
   * - write address and write data, in any order or together
     - the same write, performed at the edge after the later of the two
   * - a write of 1 to clear a bit of ``ERROR`` or ``IRQ_STATUS`` and a core
       event that sets the same bit at that edge
     - the bit is set, because the event wins
   * - a clear of one ``ERROR`` bit and an event setting another
     - the first bit is cleared and the second set
   * - a start and the missed-slot event
     - the start is refused, and ``MISSED_SLOT`` and ``START_REFUSED`` are
       set
   * - a start and any other event
     - the start is checked as if the event had not arrived, and the event
       sets its bit
   * - a start at ``aclk`` edge ``s`` and the binding of the pending start
       to a slot's first RE taken at ``clk`` edge ``t``
     - the start is refused and sets ``START_WHILE_PENDING`` if
       ``s <= t + 1``, and is checked as not pending if ``s >= t + 2``
   * - a start at ``aclk`` edge ``s`` and an RE with ``elem_first`` taken at
       ``clk`` edge ``t`` while no slot is open and no earlier start is
       pending
     - the slot opens if ``s <= t - 1``. A start performed later, up to the
       ``aclk`` edge before the one that sets ``MISSED_SLOT``, comes too
       late. The RE is a missed slot, and the start, if accepted, stays
       pending for the next slot. From the edge that sets ``MISSED_SLOT`` on
       (``t + 2`` or ``t + 3`` for an RE taken into an empty input buffer),
       the start is refused
   * - a start and an assertion of the core reset
     - the start is cleared by the reset
   * - a read of ``SLOT_COUNT`` or ``IRQ_STATUS`` and a slot-done event
       that takes effect at that edge
     - the read returns the value before the event
   * - a write and the configuration check of a start
     - cannot meet, because one write is performed at a time. A start is
       checked against every write performed before it

In the core domain, a push into the output buffer and a beat leaving it in
the same cycle are both done, and the pushed beat goes into the first free
entry after the pop.

Clock skew
----------

The ``clk`` and ``aclk`` ports reach the block through separate branches of
the modem top's clock tree. The block's constraints add 20 ps to the setup and
hold uncertainty of every path between the two clocks. The top must hold the
difference between the arrival times at the ``clk`` and ``aclk`` ports within
20 ps at every corner.

Scan
----

``scan_en`` is 0 in functional mode. It is the test enable of every clock
gate, so every gated register is clocked during scan shift. The sixteen chains
are stitched after placement. Chains 0 to 14 hold the core domain and chain 15
the bus domain.
