Gimhaero-MLD specification
==========================

Gimhaero-MLD is the two-layer maximum-likelihood detector of the V2X sidelink
receiver. It takes frequency-domain resource elements (REs) for two receive
antennas from the FFT, estimates the 2x2 channel from the DMRS, and sends exact
max-log LLRs for two layers of 64-QAM or 256-QAM to the LDPC decoder. One
instance serves one 10 MHz component carrier at 30 kHz subcarrier spacing. The
block is flat, in ASAP7, and is closed at 1.0625 GHz at the SS corner
(0.63 V, 100 C).

The ports and registers are specified in :doc:`interface`, the floorplan in
:doc:`floorplan`, and the unit timing in the unit chapters listed at the end.
This chapter fixes the function and every width and rounding, so that the
Python model in ``model/`` and the RTL give the same bits.

Conventions
-----------

All arithmetic is two's-complement fixed point. Where a result is narrowed it
is rounded to nearest with ties away from zero and then saturated. The
following notation is used throughout.

.. list-table::
   :header-rows: 1

   * - notation
     - meaning
   * - ``rnd(x, n)``
     - ``x / 2**n`` rounded to nearest, ties away from zero. For ``n >= 1``
       this equals ``floor((x + 2**(n-1) - (1 if x < 0 else 0)) / 2**n)``.
       ``rnd(x, 0) = x``.
   * - ``div(a, b)``
     - for ``a >= 0, b > 0``: ``a / b`` rounded to nearest, ties up, which is
       ``floor((2*a + b) / (2*b))``
   * - ``sat(x, w)``
     - ``x`` clamped to ``[-2**(w-1), 2**(w-1) - 1]``
   * - ``usat(x, w)``
     - ``x`` clamped to ``[0, 2**w - 1]``
   * - ``sN``, ``uN``
     - an ``N``-bit signed or unsigned field
   * - complex ``a``
     - a pair ``(a.re, a.im)``, real part in the lower bits of any word

Clocks and throughput
---------------------

The core clock ``clk`` runs at 1.0625 GHz (941.18 ps). The bus clock ``aclk``
is ``clk`` divided by two outside the block and enters on its own port, with
its rising edges on every other rising edge of ``clk``. Every path between the
two clocks is a single-cycle synchronous path of ``clk``.

With ``LANES`` candidate lanes the lanes take ``2 * ceil(M / LANES)`` cycles
for an element, where ``M`` is 64 or 256 points. The QR unit takes one element
every 94 cycles, which is shorter than the lanes' time at 256-QAM for every
accepted lane count. At 64-QAM the QR unit sets the rate instead. The carrier
needs 5.8 M elements/s (24 RBs, ten data symbols, 2 slots/ms), which is 183
cycles per element, so every case has margin.

.. list-table:: Cycles per element
   :header-rows: 1

   * - LANES
     - 64-QAM
     - 256-QAM
     - 256-QAM rate
   * - 3
     - 94
     - 172
     - 6.18 M elements/s
   * - 4
     - 94
     - 128
     - 8.30 M elements/s
   * - 5
     - 94
     - 104
     - 10.2 M elements/s

The QR unit is time-shared over both column orders to keep its area small, so
64-QAM runs at 11.3 M elements/s whatever the lane count.

Size
----

The block is built with four lanes and is planned at 82,000 standard cells
after synthesis, macros aside. The first estimate was about 49,000 cells, of
which about 22,000 were in the lanes. It was corrected once the block had
been synthesized at four lanes, where the lane zone alone takes about 45,000
cells and each lane adds 6,000 to 10,000. The frozen RTL synthesized to
82,274 cells, 46,645 of them in the lane zone. Synthesis now keeps every RTL
register as a flip-flop of its own (implementation chapter, section
Synthesis), which gives 84,861 cells.

Three lanes would give 76,969 cells but cannot keep up with the FFT. With DMRS
in symbols 3 and 10 and REs spread evenly at the carrier's rate, data symbols
4 to 9 of a slot are not all detected before symbol 3 of the next slot needs
their channel bank. The front-end model estimates that ``elem_ready`` is then
held low for 1.53 symbols in every slot after the first. With four lanes it is
never held low in this case (front end chapter, section Longest elem_ready
stall).

Slot configuration
------------------

Software writes the slot configuration registers and then a start command
(:doc:`interface`). The configuration is checked when the start is written and
is copied into the pending set in the core domain. The pending set is copied
into the slot's own configuration set when the slot's first RE
(``elem_first``) is taken at the element port, and that set becomes one of the
two slot contexts when the slot is activated (see Slot processing below).

.. list-table:: Slot fields
   :header-rows: 1

   * - field
     - width
     - legal values
   * - ``n_rb``
     - u5
     - 1 to 24 RBs, 12 subcarriers each
   * - ``first_rb``
     - u9
     - 0 to 274, with ``first_rb + n_rb <= 275``
   * - ``qam256``
     - u1
     - 0 for 64-QAM, 1 for 256-QAM
   * - ``dmrs_mask``, ``data_mask``
     - u14 each
     - disjoint; at least one DMRS symbol and one data symbol; at most six
       data symbols before the first DMRS symbol and at most six between two
       DMRS symbols
   * - ``n_id``
     - u16
     - DMRS scrambling identity
   * - ``slot_number``
     - u5
     - 0 to 19
   * - ``llr_scale``
     - u8
     - LLR scale with four fractional bits (16 is 1.0)
   * - ``noise_override``, ``noise_override_en``
     - u32, u1
     - noise variance used in place of the measured one, in squared input LSBs

Bit ``l`` of a mask stands for OFDM symbol ``l`` of the slot (0 to 13). The
FFT delivers all 14 symbols, each as ``12 * n_rb`` REs in increasing
subcarrier order. REs of symbols in neither mask are taken and dropped, and so
are the odd subcarriers of DMRS symbols after they have been measured for
noise.

Resource elements
-----------------

An RE carries ``y0`` (antenna 0) in ``elem_data[31:0]`` and ``y1`` in
``elem_data[63:32]``, each as s16 I in the lower half and s16 Q in the upper
half. The local subcarrier index ``k`` runs from 0 to ``12*n_rb - 1`` within a
symbol. The DMRS comb positions are the even subcarriers, ``k = 2*m``, with
``m`` from 0 to ``6*n_rb - 1``.

DMRS sequence
-------------

The DMRS is type 1 in CDM group 0 (ports 1000 and 1001), one symbol long, with
no power offset (TS 38.211, sections 8.4.1.1 and 5.2.1). For DMRS symbol ``l``
the Gold sequence ``c(n)`` is started from

::

   c_init = (2**17 * (14*slot_number + l + 1) * (2*n_id + 1) + 2*n_id) mod 2**31

with ``Nc = 1600``. Comb position ``m`` of the allocation carries sequence
element ``j = 6*first_rb + m``, which counts from point A, so that

::

   r_int(m) = (1 - 2*c(2*j)) + i*(1 - 2*c(2*j + 1))

Each component of ``r_int`` is +1 or -1. The transmitted DMRS value is
``r_int / sqrt(2)``. Port 1000 (layer 0) uses the frequency cover ``(+1, +1)``
and port 1001 (layer 1) uses ``(+1, -1)`` on the two comb positions ``2n`` and
``2n + 1`` of CDM pair ``n``.

Channel estimation
------------------

For antenna ``a`` and comb position ``m`` the despread value is
``z = y_a * conj(r_int(m))``, exactly:

::

   z.re = y.re * r.re + y.im * r.im        (s18)
   z.im = y.im * r.re - y.re * r.im        (s18)

For CDM pair ``n`` the least-squares estimates are

::

   h[a][0] = sat(rnd(z_a(2n) + z_a(2n+1), 2), 16)     per part
   h[a][1] = sat(rnd(z_a(2n) - z_a(2n+1), 2), 16)     per part

where ``h[a][t]`` is the channel from layer ``t`` to antenna ``a``. The stored
estimate is the true channel divided by ``sqrt(2)``. Both comb positions of the
pair get the same channel word.

.. list-table:: Channel word (128 bits, one per comb position)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``h[0][0]`` (re in 15:0, im in 31:16)
   * - 63:32
     - ``h[1][0]``
   * - 95:64
     - ``h[0][1]``
   * - 127:96
     - ``h[1][1]``

Interpolation
-------------

For a data RE at subcarrier ``k`` and one DMRS symbol ``d``, with
``m = floor(k / 2)``, each of the 16 parts is

::

   Hf = H_d(m)                                   if k is even or m = 6*n_rb - 1
   Hf = rnd(H_d(m) + H_d(m + 1), 1)              otherwise

A data symbol with a DMRS symbol on both sides uses both, and one before the
first or after the last DMRS symbol uses the nearest one alone:

::

   H = rnd(Hf_before + Hf_after, 1)              between two DMRS symbols
   H = Hf_nearest                                otherwise

All interpolated parts are s16 and cannot overflow.

Noise variance
--------------

The odd subcarriers of a DMRS symbol carry no signal. On the first DMRS symbol
of each slot the block forms the exact sum over those ``6*n_rb`` REs

::

   S = sum(y0.re**2 + y0.im**2 + y1.re**2 + y1.im**2)      (u40)

which holds ``12*n_rb`` complex noise samples. The noise variance per complex
sample and its LLR weight are

::

   v_meas = usat(max(1, div(S, 12*n_rb)), 32)
   v      = max(1, noise_override)   if noise_override_en
            v_meas                   otherwise
   ws     = min(2**24 - 1, div(llr_scale * 2**26, v))          (u24)

Both divisions are done by one iterative divider, once per slot. ``v`` is
clamped to one LSB so that a noiseless slot or an override of zero gives the
largest weight instead of a division by zero. ``v_meas`` is kept for the
``NOISE_MEASURED`` register, also when the override is used.

QR decomposition
----------------

Each element is triangularised twice, once for each column order.

.. list-table:: Column orders
   :header-rows: 1

   * - order
     - first column (sliced)
     - second column (enumerated)
     - gives LLRs of
   * - A
     - layer 0
     - layer 1
     - layer 1
   * - B
     - layer 1
     - layer 0
     - layer 0

For an order with first column ``a = (a0, a1)`` and second column
``b = (b0, b1)`` (index = antenna), and receive vector ``y = (y0, y1)``, all
inputs are multiplied by 4 (two fractional bits) and held in s24 registers.
Three CORDIC passes follow. Internal values stay below ``2**22`` in magnitude,
so no saturation is needed inside.

A CORDIC pass has a target vector ``(x, w)`` and companion vectors ``(u, t)``
that are rotated by the same angles. It runs:

1. Only in a complex pass (pre-rotation): if ``x < 0``, every target and
   companion part is negated.
2. Fourteen micro-rotations, ``i = 0 .. 13``. With ``sh(v) = rnd(v, i)``:

   ::

      if w >= 0:  x, w = x + sh(w), w - sh(x)     u, t = u + sh(t), t - sh(u)
      else:       x, w = x - sh(w), w + sh(x)     u, t = u - sh(t), t + sh(u)

   All right-hand sides use the values from before the micro-rotation.
3. The result of the target is ``x``. Its residue ``w`` is dropped.

The gain of a pass is ``K = prod(sqrt(1 + 2**(-2i)), i = 0..13)
= 1.6467602540``. The passes are:

1. For each antenna row ``r`` (complex passes, both rows alike): target
   ``(a_r.re, a_r.im)``, companions ``(b_r.re, b_r.im)`` and
   ``(y_r.re, y_r.im)``. Row ``r`` then holds ``alpha_r`` (real), ``b_r'``
   and ``y_r'``.
2. Between the rows (a real pass, no pre-rotation): target
   ``(alpha_0, alpha_1)``, companions ``(b_0'.re, b_1'.re)``,
   ``(b_0'.im, b_1'.im)``, ``(y_0'.re, y_1'.re)`` and
   ``(y_0'.im, y_1'.im)``. The result is ``r11``, and the companions give
   ``r12`` and ``z1`` in their first parts and ``c`` and ``q`` in their second
   parts.
3. On ``c`` (a complex pass): target ``(c.re, c.im)``, companion
   ``(q.re, q.im)``. The result is ``r22``, and the companion gives ``z2``.

The gains are ``K**2`` on ``r11``, ``r12`` and ``z1`` and ``K**3`` on ``r22``
and ``z2``. The last step removes them, folds in the constellation scale
(``g = 1/sqrt(21)`` for 64-QAM, ``1/sqrt(85)`` for 256-QAM, which also takes
the estimate's ``1/sqrt(2)``) and narrows to s18 with two fractional bits:

::

   z1  = sat(rnd(z1_int  * 24167, 16), 18)      z2  = sat(rnd(z2_int  * 14675, 16), 18)
   r11 = sat(rnd(r11_int * G1,    16), 18)      r22 = sat(rnd(r22_int * G2,    16), 18)
   r12 = sat(rnd(r12_int * G1,    16), 18)      per part

.. list-table:: Scale constants
   :header-rows: 1

   * - modulation
     - G1 (``2**16 * g / K**2``)
     - G2 (``2**16 * g / K**3``)
   * - 64-QAM
     - 5274
     - 3202
   * - 256-QAM
     - 2621
     - 1592

24167 and 14675 are ``2**16 / K**2`` and ``2**16 / K**3`` rounded. After this
step ``y ~ R s`` holds with ``s`` the integer constellation point, in units of
a quarter input LSB.

.. list-table:: R-queue entry (146 of 256 bits used)
   :header-rows: 1

   * - bits
     - field
   * - 17:0, 35:18
     - ``z1`` re, im
   * - 53:36, 71:54
     - ``z2`` re, im
   * - 89:72
     - ``r11``
   * - 107:90, 125:108
     - ``r12`` re, im
   * - 143:126
     - ``r22``
   * - 144
     - slot context
   * - 145
     - last element of the slot
   * - 255:146
     - zero

Constellation
-------------

A point of an order is enumerated by its index ``p`` (0 to ``M - 1``) with
``B`` bits (6 or 8). Bit ``b_j`` is bit ``B - 1 - j`` of ``p``, so ``b_0`` is
the most significant. The integer point follows NR Gray mapping (TS 38.211,
sections 5.1.6 and 5.1.7), with ``sg(b) = 1 - 2*b``:

::

   64-QAM:   s.re = sg(b0) * (4 - sg(b2) * (2 - sg(b4)))
             s.im = sg(b1) * (4 - sg(b3) * (2 - sg(b5)))
   256-QAM:  s.re = sg(b0) * (8 - sg(b2) * (4 - sg(b4) * (2 - sg(b6))))
             s.im = sg(b1) * (8 - sg(b3) * (4 - sg(b5) * (2 - sg(b7))))

Parts are odd integers from ``-(L - 1)`` to ``L - 1``, with ``L`` = 8 or 16
levels per dimension.

Candidate distance
------------------

For each enumerated point ``s`` of the second column, a lane forms

::

   u.re = z1.re - r12.re*s.re + r12.im*s.im                     (s24)
   u.im = z1.im - r12.re*s.im - r12.im*s.re                     (s24)
   e2   = z2 - r22*s                                            (s23, per part)

and slices each part of ``u`` exactly. For part ``x`` of ``u``:

::

   count = number of j in 1 .. L/2 - 1 with |x| >= 2*j*r11
   sa    = (2*count + 1) * (-1 if x < 0 else +1)
   e1    = x - r11*sa                                           (s25)

so ``sa`` is the nearest constellation level to ``x / r11``. The distance is

::

   d = sum over the four parts e of rnd(sat(e, 16)**2, 10)      (u23)

Each term is at most ``2**20``, so ``d`` needs no saturation. One unit of ``d``
is 64 squared input LSBs.

LLRs
----

For each bit ``b_j`` of the enumerated layer and each hypothesis ``h``
(0 or 1), the lanes keep the running minimum of ``d`` over the points with
``b_j = h``. Every point is enumerated, so both minima exist. After the last
point of the order:

::

   delta = min_1 - min_0                                        (s24)
   llr   = max(-31, min(31, rnd(delta * ws, 24)))               (s6)

where ``ws`` is the weight of the element's slot context. A positive LLR
favours ``b_j = 0``. With ``llr_scale = 16`` the LLR is
``(min_1 - min_0) * 64 / v``, the max-log LLR in units of the noise variance.

.. list-table:: LLR beat (``llr_data``)
   :header-rows: 1

   * - bits
     - content
   * - ``6*j + 5 : 6*j``, j = 0..7
     - layer 0, bit ``b_j`` (from order B)
   * - ``48 + 6*j + 5 : 48 + 6*j``, j = 0..7
     - layer 1, bit ``b_j`` (from order A)

At 64-QAM the slots of ``b_6`` and ``b_7`` of both layers are zero. One beat
leaves for each data RE, in the order in which the REs arrived, and
``llr_last`` marks the beat of the last data RE of the slot.

Slot processing
---------------

Data REs are packed two to a 128-bit word (the even subcarrier in bits 63:0)
and written into the resource grid, which is used as a ring of 1024 words over
the four grid SRAMs. The ring lets the input overwrite a word as soon as the
QR unit has read it. A data symbol may be read once every DMRS symbol that it
needs has been estimated: the next DMRS symbol of the slot if there is one,
else the previous one. DMRS symbols go to the two channel SRAMs in turn, one
symbol each, and a channel SRAM is overwritten only after the QR unit has read
every element that needs its old contents.

Two slot contexts hold the configuration and the LLR weight. Slots use them in
turn. The front end counts the REs of the slot being received at the element
port. When a slot's first RE is taken there with no slot open and a start
pending, the start is bound to the slot at the next clock edge, and its
configuration is copied into the slot's own configuration set, so a new start
can be accepted at once. The first RE then waits in the two-entry input
buffer, behind any older RE, while the context that it would load is still
used by an element of an earlier slot that has not left the LLR unit and while
the DMRS estimator finishes a symbol. The slot is then activated.
``elem_ready`` is low while the input buffer is full. The context number
travels with every grid word, R-queue entry and candidate.

The QR unit writes one entry to each R queue for every element. The sequencer
reads both queues, issues the points of order A and then of order B to the
lanes without bubbles between orders or elements, and issues an element only
when the output buffer will have a free entry for it after all elements in
flight. The lane pipeline therefore never stalls.

Unit chapters
-------------

.. toctree::
   :maxdepth: 1

   interface
   floorplan
   implementation
   units/front_end
   units/dmrs_estimator
   units/qr_unit
   units/lanes
   units/bus_and_output
   integration
   design_review
   verification
   constraints
