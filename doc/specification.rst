=====================================
Cymophane-TSC time-skew correction
=====================================

The block corrects the timing skew of a 16-way time-interleaved RF-sampling ADC.
Every core cycle it takes one vector of 16 samples of 12 bits, corrects each
sample with a second-order Taylor correction built from the channel skews, and
sends one vector of 16 corrected samples of 16 bits to the digital downconverter.
A background loop estimates the skews from snapshots of the corrected output and
reloads the coefficients of all tiles at one vector boundary.

This document is the specification. It refines the architecture plan and wins
where the two differ. Ports and registers are listed in the interface
specification (``doc/interface.rst``). The bit-exact reference model is
``model/tsc_model.py``.

Parameters and levels
=====================

``LANES`` sets the vector width. Its default is 16 and the accepted range is 8 to
16. We build at ``LANES = 16``.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Routing layers
   * - tile
     - ``tsc_tile``
     - ``LANES``, instances ``g_lane[K].u_tile``
     - M1 to M5
   * - top
     - ``tsc_top``
     - 1
     - M1 to M7 (M8, M9 power only)

The tile has no parameter, no phase input and no reset, so one layout serves
every copy. It depends on nothing that ``LANES`` sets.

Numbers
=======

Sample ``m = LANES*n + K`` is sample ``K`` of vector ``n`` and was taken by
channel ``K``. Its value ``x(m)`` is a 12-bit two's-complement integer.

Channel ``K`` samples at ``(m + d_K) T``, where ``T`` is the sample period and
``d_K = s_K / 2^16``. The skew ``s_K`` is a 16-bit signed integer, so the range
is -0.5 to just under +0.5 sample periods. A positive skew means that the channel
samples late. Neighbour indices are taken modulo ``LANES``: the channel after
``LANES-1`` is 0.

Correction equation
===================

The correction follows from the Taylor expansion of ``x(m) = u(m + d_K)``
around the unskewed signal ``u``, taken to second order. The derivative
estimate ``D1`` is itself built from skewed neighbours, and its largest error
term comes from samples ``m-1`` and ``m+1``. Keeping that term gives

``y(m) = x(m) - d_K D1 + d_K (d_{K+1} - d_{K-1}) E + (d_K (d_{K+1} + d_{K-1}) - d_K^2 / 2) D2``

where ``D1`` estimates the first derivative, ``D2`` the second derivative and
``E`` is the inner tap pair of the first-order subfilter. The neighbour weight
is taken as 1, close to the effective weight of ``x(m+1)`` in ``D1`` (0.885).
Without the ``d_K (d_{K+1} + d_{K-1}) D2`` term the correction is not second
order: a tone at its peak with both neighbours skewed by the same amount moves
``D1`` by about ``0.9 (d_{K+1} + d_{K-1}) u''``, which is several input LSB for
skews of 0.05.

Coefficients
------------

The coefficient unit forms three integer coefficients for channel ``K`` from
the skews. Only two kinds of product are needed, ``s_K^2`` and
``s_K s_{K+1}``; the product with the previous neighbour is the previous
channel's ``s_{K-1} s_K``.

.. list-table::
   :header-rows: 1

   * - Name
     - Definition
     - Scale
     - Width
   * - ``c1``
     - ``s_K``
     - ``2^-16``
     - 16 bits signed
   * - ``c2``
     - ``2 s_K s_{K+1} + 2 s_{K-1} s_K - s_K^2``
     - ``2^-33``
     - 34 bits signed
   * - ``c3``
     - ``s_K s_{K+1} - s_{K-1} s_K``
     - ``2^-32``
     - 33 bits signed

The widths hold every combination of 16-bit skews, the corner cases at -32768
included (``c2`` reaches -5,368,578,048 and ``c3`` reaches 2,147,450,880).

Half-band interpolating stage
-----------------------------

The window holds ``x(m-5)`` to ``x(m+5)``. The half-band stage is a 15-tap
half-band filter with four nonzero coefficient pairs. It forms the midpoints
``U(m+1/2)``, ``U(m-1/2)``, ``U(m+3/2)`` and ``U(m-3/2)``, with

``U(m+1/2) = sum_{j=1..4} h_j (x(m+j) + x(m+1-j))``

and the others shifted by whole samples. Together with the samples these form
the two-rate sequence. Each coefficient has 12 fractional bits and at most three
signed power-of-two digits:

.. list-table::
   :header-rows: 1

   * - ``j``
     - ``h_j`` (integer, scale ``2^-12``)
     - Digits
   * - 1
     - 2528
     - ``2^11 + 2^9 - 2^5``
   * - 2
     - -636
     - ``-2^9 - 2^7 + 2^2``
   * - 3
     - 208
     - ``2^8 - 2^6 + 2^4``
   * - 4
     - -47
     - ``-2^5 - 2^4 + 2^0``

The coefficients are a local minimax fit of the midpoint response over 0 to
0.6 of the Nyquist band, searched over the six three-digit values nearest to a
least-squares start (``model/filter_design.py``). A wider search finds slightly
better sets (0.43% against 0.55% passband error); we keep these.
The passband error of the midpoint is 0.55%. ``U`` is an integer with scale
``2^-12``, 25 bits signed. ``X(i) = x(m+i) 2^12`` aligns a sample to the same
scale.

Correction subfilters
---------------------

Both subfilters run on the two-rate sequence around ``m``. All values below are
exact integers with scale ``2^-12`` (``U``, ``X``, ``E``) or ``2^-24`` (``D1``,
``D2``).

``E = U(m+1/2) - U(m-1/2)`` (26 bits)

``D1 = a_1 E + a_2 (X(1) - X(-1)) + a_3 (U(m+3/2) - U(m-3/2))`` (38 bits)

``D2 = b_1 (U(m+1/2) + U(m-1/2) - 2 X(0)) + b_2 (X(1) + X(-1) - 2 X(0)) + b_3 (U(m+3/2) + U(m-3/2) - 2 X(0))`` (39 bits)

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Value (scale ``2^-12``)
     - Digits
   * - ``a_1``
     - 6016
     - ``2^12 + 2^11 - 2^7``
   * - ``a_2``
     - -1064
     - ``-2^10 - 2^5 - 2^3``
   * - ``a_3``
     - 72
     - ``2^6 + 2^3``
   * - ``b_1``
     - -16
     - ``-2^4``
   * - ``b_2``
     - 8640
     - ``2^13 + 2^9 - 2^6``
   * - ``b_3``
     - -2079
     - ``-2^11 - 2^5 + 2^0``

The widths are the bounds over every 12-bit input (the sum of absolute tap
weights times 2048). The effective taps over the window, from ``x(m-5)`` to
``x(m+5)``, are printed by the model (``python3 model/tsc_model.py --taps``).

Products and output sum
-----------------------

``P1 = c1 D1`` (scale ``2^-40``, 53 bits), ``P2 = c2 D2`` (scale ``2^-57``,
72 bits) and ``P3 = c3 E`` (scale ``2^-44``, 57 bits). The four operands are
added exactly at scale ``2^-57``:

``S = x(m) 2^57 - P1 2^17 + P2 + P3 2^13`` (73 bits signed)

The output is ``y = sat16(rne(S / 2^53))``: ``S`` is divided by ``2^53``,
rounded once to the nearest integer with ties to even, and saturated to
-32768 to 32767. The output therefore has 4 fractional bits below the input
LSB, and an uncorrected sample ``x`` comes out as ``16 x``.

The datapath keeps full precision up to that single rounding, so every
implementation that meets the widths above is bit-exact with the model.

Tile
====

A tile computes one output sample per cycle from its 11-sample window. Its
registers, in pipeline order, carry the stage name as the prefix of every
register name, so that per-stage timing reports can group them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Content
   * - ``e``
     - ``win``
     - window (132 flops)
   * - ``e+1``, ``e+2``
     - ``hb1``, ``hb2``
     - half-band midpoints
   * - ``e+3``, ``e+4``
     - ``sub1``, ``sub2``
     - ``D1``, ``D2``, ``E``, ``x(m)``
   * - ``e+5``
     - ``mul1``
     - Booth partial products of the three products and ``x(m)``, after two
       levels of 3:2 compression
   * - ``e+6``
     - ``mul2``
     - ``S`` in carry-save form (one shared tree of 46 rows)
   * - ``e+7`` to ``e+10``
     - ``mul3``, ``sum1`` to ``sum3``
     - carry-propagate add of ``S`` in pieces of bits 19:0, 30:20, 41:31 and
       52:42, with guard and sticky bits
   * - ``e+11``
     - ``sum4``
     - ``S[72:53]`` with guard and sticky bits
   * - ``e+12``
     - ``out``
     - ``out_data`` after rounding and saturation (16 flops)

The window sampled from ``win_data`` at edge ``e`` gives ``out_data`` after edge
``e + 12``. The internal split of the multiplier and sum stages may change as
timing requires; the two fixed points are the ``win`` and ``out`` registers and
the edge at which the coefficients are used (below).

Coefficient registers
---------------------

Each tile has a shadow set and an active set of ``c1``, ``c2`` and ``c3``
(83 bits each). At a rising edge with ``coef_load`` high the shadow set loads
``coef_data``. At a rising edge with ``coef_commit`` high the active set loads
the shadow set as it was before that edge. The window sampled at edge ``e`` is
multiplied by the active set held after edge ``e + 4``, so a commit at edge
``c`` first applies to the window sampled at edge ``c - 4``.

The tile has no reset. While the core is in reset the top drives
``coef_data = 0`` with ``coef_load`` and ``coef_commit`` high on every tile, so
both sets are zero two cycles after the reset reaches the coefficient bus.

Top level
=========

Sample distribution and latency
-------------------------------

``in_reg`` is the input port register. It loads ``adc_data`` and
``adc_valid`` when ``adc_valid`` is high and the core is out of reset, and
loads zeros otherwise, so neither a gap nor data offered in reset reaches the
filters. ``dist_a`` loads ``in_reg``, ``dist_b`` loads ``dist_a`` and
``dist_c`` loads ``dist_b``, so that while ``dist_b`` holds vector ``n``,
``dist_a`` holds ``n + 1`` and ``dist_c`` holds ``n - 1``. Tile ``K`` receives
samples ``K - 5`` to ``K + 5`` of the concatenation ``dist_c``, ``dist_b``,
``dist_a`` by wiring, as ``win_data[12i+11:12i] = x(m - 5 + i)``. The tile
outputs are registered in ``out_reg``, the output port register.

.. list-table::
   :header-rows: 1

   * - Register
     - Holds vector ``n`` after edge
   * - ``in_reg``
     - ``t``
   * - ``dist_a``
     - ``t + 1``
   * - ``dist_b``
     - ``t + 2``
   * - tile ``win``
     - ``t + 3``
   * - tile ``out``
     - ``t + 15``
   * - ``out_reg`` (``ddc_data``)
     - ``t + 16``

The latency is 16 cycles, fixed: the output for the vector that ``in_reg``
loads at edge ``t`` is on ``ddc_data`` after edge ``t + 16``.

Output valid
------------

Let ``v(n)`` be the valid bit that ``in_reg`` loaded with vector ``n``.
``ddc_valid`` for vector ``n`` is ``v(n-1) AND v(n) AND v(n+1)``, delayed to
appear with ``ddc_data``, because an output is correct only when its whole
window was valid. ``ddc_valid`` is low in core reset and for the 16 cycles that
the valid pipeline needs to refill.

``ddc_data`` is not reset. Let ``R0`` be the first edge at which the core acts
in reset (see Resets). From ``R0`` on, ``in_reg`` loads zeros and the tile
coefficients are being cleared, so ``ddc_data`` after edges ``R0`` to
``R0 + 16`` carries the tail of earlier vectors and is unspecified, while
``ddc_valid`` is already low. From edge ``R0 + 17`` until the core leaves reset
``ddc_data`` is zero, and after that it is a defined function of the inputs in
every cycle.

Output full-scale flags
-----------------------

From release 1.1 the block flags every output lane that reaches the
converter's full scale, so that software sees clipped input and gain errors
ahead of the downconverter. Output sample ``K`` is ``ddc_data[16K+15:16K]``.
It is at full scale when it is at least +32752 or at most -32752. The threshold
is 16 x 2047, the output of a full-scale input code at zero skew, and it is
symmetric, so a positive full-scale input, a negative full-scale input (-2048
gives -32768) and both saturated codes count.

Each lane has a full-scale comparator with a hit register above its tile
column, and a sticky flag in ``OUT_CLIP`` beside the core registers. Let output
sample ``K`` be at full scale with ``ddc_valid = 1`` in the cycle after edge
``t``. Then the lane's hit register is set at edge ``t + 1`` and sets bit ``K``
of ``OUT_CLIP`` at edge ``t + 2``. A sample with ``ddc_valid = 0`` sets nothing.

Software reads ``OUT_CLIP`` and writes 1 to a bit to clear it. The core
performs a read or a write at the edge ``u`` at which it accepts the request
(see APB access to core-domain registers):

- A read returns the flags as they stand before edge ``u``. It sees the full-scale
  samples shown after edges up to ``u - 3``, and none of those after ``u - 2``
  or later.
- A write clears, at edge ``u``, each bit written as 1 and leaves the others.
  When a hit sets the same bit at edge ``u`` (a sample after edge ``u - 2``), the
  set wins and the bit stays 1. Samples after edge ``u - 1`` and later set it
  again.

``OUT_CLIP`` is 0 from edge ``R0`` on in core reset, and sets from samples
shown before ``R0`` that would land at ``R0`` or later are dropped. ``ddc_valid`` is low from
``R0`` and for 16 cycles after the core leaves reset, so the flags stay 0
until the first valid output. An APB reset alone leaves the flags and their
setting untouched.

Pass-through
------------

The transmit path's DAC bus crosses the block in three registers: an entry
register near the west edge, a middle register at the spine centre and an exit
register near the east edge. ``dac_in_data`` and ``dac_in_valid`` sampled at
edge ``t`` appear on ``dac_out_data`` and ``dac_out_valid`` after edge
``t + 2``, for every bit. The data registers load every cycle. The three valid
bits are cleared in core reset.

Capture
-------

A write of 1 to ``CAP_CTRL.ARM`` while no capture runs starts a capture: the
256 vectors that ``in_reg`` loads at the 256 edges after the write is performed
in the core go into the three capture SRAMs at addresses 0 to 255. SRAM ``i``
holds bits ``64i+63:64i`` of the vector. Invalid cycles store the zeros that
``in_reg`` holds. With the arm performed at edge ``u``, the capture runs until
edge ``u + 257``, where the SRAMs take the last vector and ``CAP_CTRL.DONE`` is
set. An access performed at edges ``u + 1`` to ``u + 257`` reads
``CAP_CTRL.BUSY = 1``, an arm there is ignored and a ``CAP_DATA`` read there is
refused.

Readback goes through ``CAP_ADDR`` and ``CAP_DATA``. ``CAP_DATA`` returns word
``CAP_ADDR.WORD`` (bits ``32w+31:32w``) of vector ``CAP_ADDR.VECTOR``, and each
read of ``CAP_DATA`` advances ``CAP_ADDR`` to the next word, wrapping after
vector 255. A vector has ``12 x LANES / 32`` words, rounded up (six at
``LANES`` = 16). Words beyond the last read as zero, and a read of the last
word or of any ``WORD`` value beyond it advances to word 0 of the next vector.
A refused read of ``CAP_DATA`` completes with ``pslverr = 1``, returns zero and
leaves ``CAP_ADDR`` unchanged, because the SRAMs are being written.

Snapshot banks
--------------

Let ``E0`` be the first rising edge of ``clk`` at which the core acts out of
reset (see Resets). The vector that ``out_reg`` loads at edge ``E0 + j``
belongs to period ``p = floor(j / 256)`` and is written, with its
``ddc_valid``, into snapshot bank ``p mod 2`` at address ``j mod 256``. Each
bank is four SRAMs: SRAM ``i`` holds output samples ``4i`` to ``4i+3``.

Bank ``p`` is usable when every one of its 256 vectors had ``ddc_valid = 1``
and ``CTRL.LOOP_EN``, as it stood before each of those 256 edges, was 1.

Correlator
----------

During period ``p + 1`` the correlator reads bank ``p`` one vector a cycle. With
``y_K[i]`` the output sample ``K`` at address ``i`` of the bank, and
``sgn(v) = +1`` for ``v >= 0`` and ``-1`` otherwise,

``R_K = sum_{i=0..254} sgn(y_K[i]) y_{K+1}[i]`` for ``K = 0 .. LANES-2``

``R_{LANES-1} = sum_{i=0..254} sgn(y_{LANES-1}[i]) y_0[i+1]``

Every pair gets exactly 255 products. The pair across the vector boundary needs
the next vector's sample 0, which for address 255 lies in the other bank, so
all pairs leave out the bank's last position. With unequal counts the loop would
settle where all ``R_K`` are equal and create a false skew on the boundary pair.
A product reaches +32768 (``sgn = -1`` and ``y = -32768``), so an accumulator
needs 24 bits; we keep 25 bits.

LMS update
----------

At edge ``E0 + 256(p+2) + 32`` bank ``p`` is judged whether or not the loop is
on, and ``LOOP_STATUS.LAST_OK`` takes the verdict. If bank ``p`` is usable, the
correlator results are stored in ``CORR[K]``, ``LOOP_STATUS.UPDATES``
increments and every skew moves:

``q_K = R_K >>> STEP`` (arithmetic shift, rounding towards minus infinity, with
``STEP`` as it stands after edge ``E0 + 256(p+2) + 12``, because the increments
are formed one channel a cycle before the update edge)

``s_K <- sat16(s_K + q_K - q_{K-1})`` (``q_{-1} = q_{LANES-1}``)

A channel ``K`` that is still late after correction narrows the spacing to
``K + 1`` and widens it to ``K - 1``, so ``R_K`` rises above ``R_{K-1}``, and the
update raises ``s_K``. The sum of
the updates is exactly zero because each ``q`` enters twice with opposite signs,
so the mean skew stays where it is, zero after reset, unless a skew saturates or
is overridden. When bank ``p`` is not usable, the skews, ``CORR`` and
``UPDATES`` stay as they are.

An APB write to ``SKEW[K]`` (override) performed at the same edge as an update
wins for that channel; the other channels take the update.

Limits of the estimate
----------------------

The sign-data correlator assumes that every pair of adjacent channels sees the
same signal statistics over a bank of 255 positions (4080 samples). A tone whose
number of cycles per 4080 samples shares a factor with 255, or lies close to
such a frequency, reaches each channel at only a few phases. The results
``R_K`` then differ between channels by far more than a skew can cause, and the
loop settles on false skews. In the model a 1.1 GHz tone at zero skew gave
``R_K`` spread by 60,000 to 90,000 while one LSB of skew moves ``R_K`` by about
8, and the skews drifted to about 4000 LSB within 40 periods.

The limits below come from the model with full-scale inputs, ``LANES`` = 16,
``STEP`` at its reset value of 12, random zero-mean true skews of up to about
2,700 LSB and the skew registers started at zero (runs 24, 26 and 27 in the run
records, ``model/loop_settling.py``). A single tone prime to 255 between 0.25
and 0.6 of the Nyquist band settles within about 900 LSB of the true skews
(400 LSB is typical).

Two components of an input lie on each other's interleaving images when their
frequencies add up to a multiple of the clock frequency (cycle counts per bank
that sum to a multiple of 255). The correlator cannot tell such a pair from the
image that a skew makes, and the loop moves the skews until the pair looks like
one. A full-scale wideband input (60 equal tones off the bank's grid over 0.05
to 0.6 of the band) settles within about 950 LSB (600 LSB is typical) where no
two of its components lie within about 0.02 cycles per bank of each other's
images (about 100 kHz at 1.35 GHz). Each pair nearer than that moves the skews
farther: one pair on an image up to about 3,300 LSB, farther than the true
skews lie from zero, and a pair within a few thousandths of a cycle per bank
(about 20 kHz) usually more than 1,000 LSB. Several such pairs add up, and the
model found no limit short of the registers' limits for such inputs: with every
tone in a pair they settled up to about 20,000 LSB away. Such pairs are common
in a sum of many tones, so for a wideband input the loop can leave the skews
worse than it found them. The window around an image widens with the pair's
share of the power: two strong tones on each other's images can drive the skews
to the limits of the registers, and 0.05 cycles per bank off an image they
still settle about 4,000 LSB away. At ``LANES`` = 8 such an input settles
within about 1,150 LSB (550 LSB is typical) where no two of its components lie
within about 0.02 cycles per bank of each other's images; each nearer pair
moves the skews farther, up to about 3,100 LSB for one pair on an image, and
several such pairs can drive them to the limits of the registers.

Tones below 0.25 of the band settle farther away than those above, up to about
2,000 LSB from 0.05 to 0.25 of the band. Below about 0.05 of the band a skew
moves ``R_K`` too little to change ``q_K`` at ``STEP`` 12, so the loop does not
find the skews and they wander up to about 1,300 LSB from where they started.
At the smallest stable ``STEP`` such tones settle several thousand LSB away (up
to 7,500 LSB at 0.02 of the band). A sum of tones with whole cycle counts per
4080 samples repeats with the bank and settles on false skews, like a
commensurate tone (12,000 to 17,000 LSB off for two tones prime to 255). Above
0.6 of the band, where the half-band is not fitted, a tone settles farther away
(about 3,400 LSB at 0.85 of the band), and from about 0.9 of the band it can
drive the skews to the limits of the registers. Software must enable the loop
only within these limits, or hold the skews by override.

Update schedule and loop stability
----------------------------------

The coefficient set that applies to the ``out_reg`` vectors of period ``P``
is computed from the skew registers as they stand after edge
``E0 + 256(P-1) + 64``. For period 0 it is zero (reset). The coefficient unit
samples the skews at that edge, forms ``c1``, ``c2`` and ``c3`` for every tile
with one pipelined 16 x 16 multiplier, loads the shadow sets over the broadcast
bus (``coef_data``, one ``coef_load`` per tile) and raises ``coef_commit`` on
every tile at once. The commit reaches the tiles at edge ``E0 + 256P - 9``, so
by the tile rule the first window that uses the new set is sampled at
``E0 + 256P - 13`` and reaches ``out_reg`` at ``E0 + 256P``. Each bank
therefore holds exactly one coefficient set.

.. list-table::
   :header-rows: 1

   * - Edge (from ``E0``)
     - Event
   * - ``256p`` to ``256p + 255``
     - bank ``p`` written
   * - ``256(p+1)`` to ``256(p+1) + 255``
     - bank ``p`` read and correlated
   * - ``256(p+2) + 32``
     - skews updated from bank ``p``
   * - ``256(p+2) + 64``
     - skews sampled for period ``p + 3``
   * - ``256(p+3) - 9``
     - commit at the tiles
   * - ``256(p+3)``
     - first ``out_reg`` vector with the new set

A commit occurs every 256 cycles whether or not the skews changed, so an
override reaches the tiles at the next commit. The longest interval between
two skew updates reaching the output is 256 cycles (required: 600 or fewer).

The update from bank ``p`` applies to bank ``p + 3``: the loop has a fixed delay
of two updates. For a residual skew pattern ``e`` the update is
``e(n+1) = e(n) + mu L e(n-2)``, where ``L`` is the cyclic second difference
(eigenvalues 0 to -4) and

``mu = 255 (2/pi) A w sin(w) / 2^(16 + STEP)``

for a tone of output amplitude ``A`` (in output LSB) at ``w`` radians per sample.
A loop ``e(n+1) = e(n) - k e(n-2)`` is stable for ``0 < k < 2 sin(pi/10) = 0.618``,
so the loop is stable while ``4 mu < 0.618``. The table gives the smallest
stable ``STEP`` for a full-scale tone (``A = 32752``).

.. list-table::
   :header-rows: 1

   * - Tone
     - ``w`` (rad/sample)
     - Smallest stable ``STEP``
   * - 1 GHz
     - 0.291
     - 6
   * - 4 GHz
     - 1.16
     - 10
   * - any frequency
     - up to pi
     - 10

``STEP`` resets to 12, which keeps the loop stable, with a factor of four to
the bound, for every input at or below full scale. A smaller input allows a
smaller ``STEP`` in proportion. Stability says nothing of where the loop
settles (Limits of the estimate).

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
   * - ``core_clk``
     - ``clk``
     - 740.7 ps
     - 10 ns
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous. Every crossing goes through a two-flop
synchronizer wrapper (``tsc_sync``) or is data held stable under a synchronized
handshake. Outside reset, ``pclk`` may stop between transfers, and ``clk`` may
stop while no access to a core-domain register is in progress; such an access
needs ``clk``.

Clock tree
----------

The top tree starts at ``clk`` on the south edge centre. It balances the top's
registers, the SRAM clock pins and the tile clock pins, allowing for the tile's
own insertion delay from its timing view. Port budgets count from the mean
clock arrival at the port registers (``in_reg``, ``out_reg``, the pass-through
entry and exit registers), which must lie within 30 ps of the mean. One
balanced tree serves the port registers and the rest, so the insertion delay
does not eat into the port budgets; the integration notes give the insertion
delay at the ports.

The SRAM clock pins are balanced with the top's registers, like every other
sink. The SRAMs ask 50 ps of hold on their inputs, which the layout pads with
delay cells. SRAM clock pins one buffer up the tree were tried in release 1.2
and left the write data of a capture SRAM at +18.7 ps of setup at SS against
+77.5 ps balanced, while they saved only 29 delay cells, so the arrival stays
balanced.

Clock gating
------------

Three clock-gate wrappers (``tsc_clock_gate``, an integrated clock-gating cell
with its test enable on ``scan_en``) gate the capture logic, the snapshot write
side with its SRAMs, and the correlator. The capture gate is open while a
capture runs or a readback is in progress, and the other two while
``CTRL.LOOP_EN`` is 1. Every gate is also open while the core is in reset, so
that registers behind a closed gate see the synchronous reset.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and asynchronous at the pins. ASAP7 scan flip-flops have no
asynchronous reset, so each reset passes a two-flop synchronizer wrapper
(``tsc_reset_sync``) and acts synchronously inside its domain. The clocks must
run during reset.

``E0``, the first edge at which the core acts out of reset, is the third rising
edge of ``clk`` after ``rst_n`` rises. ``R0``, the first edge at which the core
acts in reset, is likewise the third rising edge after ``rst_n`` falls. Either
can be one edge later when ``rst_n`` changes within the synchronizer's setup
window. The APB domain enters and leaves reset in the same way, on ``pclk``
edges after ``presetn`` changes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 64 ``clk`` cycles and 4 ``pclk`` periods
     - Core state to reset values: ``in_reg`` zeros, valid pipeline and pass-through valid bits clear, skews zero, ``CTRL``, ``STEP``, ``CAP_ADDR``, ``OUT_CLIP``, capture and loop state to their reset values, tile coefficients zero. An APB access to a core-domain register during it ends with ``pslverr = 1``.
   * - ``presetn`` alone
     - 4 ``pclk`` periods
     - APB side of the handshake and ``SCRATCH`` reset. The core keeps running and keeps every core-domain register.
   * - both
     - the longer of the two
     - both of the above

The core reset lasts at least 64 cycles so that the coefficient bus clears every
tile, the pipeline flushes to zero, and the APB side, which samples the core's
reset state through a synchronizer, always sees it. After its reset the core
side of the handshake acts only on a new rising request, so a request aborted
with ``pslverr = 1`` is never carried out later.

APB access to core-domain registers
===================================

An access to a core-domain register raises a request that crosses to ``clk``
through a synchronizer. The core performs the read or write once per rising
request, loads its read-data register (which is not reset and is loaded only
for an accepted request) and raises its acknowledge. The APB side completes
the access when it sees the acknowledge, with ``prdata`` from that register,
then drops the request and waits for the acknowledge to fall before it starts
the next one.

- If the core is in reset when the access begins, or the APB side sees the
  core's reset before it sees the acknowledge, the access completes with
  ``pslverr = 1`` and ``prdata = 0``, and the core carries out nothing.
- An access that the core acknowledged before its reset may complete without
  error, with read data from before the reset. A write so completed was
  carried out, and the reset then clears it.
- After ``presetn`` the APB side waits for the acknowledge to fall before it
  raises a new request. The first access after an APB reset therefore waits
  longer than the others, and stays within the bound below.

At the rated clocks, an access to a core-domain register that begins with the
core out of reset completes in at most 8 ``pclk`` cycles of wait state,
back-to-back accesses and the first access after an APB reset included.
Accesses to APB-domain registers complete with no wait state.

Scan
====

The block has full scan in mode ``shift`` (``scan_en = 1``, both clocks at
10 ns). The tile has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). Top
chain ``j`` (0 to 7) runs through the four chains of tiles ``2j`` and ``2j+1``
and then through a share of the top's core-domain flops. Chain 8 holds the
APB-domain flops. No chain mixes clock domains or ends on a synchronizer's
first stage. The scan ports stand in the RTL with their outputs tied low, and
the flow stitches the chains after placement.

From release 1.2 the top's flops of each chain are ordered once the clock
tree is built. The flops of one clock leaf buffer are consecutive, the groups
follow the clock tree depth first, so that a link crosses leaves only between
groups and mostly from a later leaf to an earlier one, and a synchronizer's
second stage follows its first. Each chain keeps its set of flops, so chains
0 to 7 stay within 1% of each other in length, and chain 8 holds the 98
APB-domain flops. The order is a result of the layout. The integration notes
list it.
