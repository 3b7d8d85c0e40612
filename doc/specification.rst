Caliper-CFR specification
=========================

Caliper-CFR is the frequency-domain crest-factor reduction engine of one
transmit path. It receives one OFDM symbol as a grid of 3,276 active
subcarriers of a 4,096-point grid, finds the largest time-domain peaks with a
12-bit detection IFFT, subtracts weighted cancellation tones from the grid in
one to four iterations, and streams the corrected grid out. The block is
hardened as one ASAP7 macro, ``cfr``, that the SoC arrays 16 times in one
column. The clock ``clk_core`` runs at 1.0625 GHz (941 ps) at the SS corner,
0.63 V and 100 C. The ports, the ring registers and the behaviour seen at the
boundary are given in :doc:`interface`.

The reference model ``model/cfr_model.py`` implements every rule of this
document bit-exactly and is the golden reference of the testbench.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Grid bin (I and Q)
     - 16-bit two's complement, Q1.15
   * - IFFT data (I and Q)
     - 12-bit two's complement, Q1.11
   * - IFFT twiddle, tone table (cos and sin)
     - 12-bit two's complement, Q1.11
   * - Squared magnitude, threshold
     - 24-bit unsigned
   * - Excess factor
     - 8-bit unsigned, Q0.8
   * - Class weight
     - 8-bit unsigned, Q0.8
   * - Time index, bin index, tone phase
     - 12-bit unsigned

Two operators are used throughout. ``rnd(v, s)`` divides ``v`` by ``2**s``
and rounds to nearest with ties away from zero. In hardware it is
``(v + 2**(s-1) - (v < 0)) >>> s``. ``sat(v, w)`` clamps ``v`` to the range of
a ``w``-bit two's complement number. Every stage that drops bits rounds with
``rnd`` and every stage that can grow saturates with ``sat``.

Grid and subcarrier mapping
---------------------------

Subcarrier ``n`` (0 to 3,275, the order of ``s_axis`` beats) occupies bin
``(n + 2458) mod 4096``. Bins 2,458 to 4,095 hold subcarriers 0 to 1,637 and
bins 0 to 1,637 hold subcarriers 1,638 to 3,275. Bins 1,638 to 2,457 lie
outside the carrier. They are never written by the ingress and are forced to
zero by the bin count in every pass.

A grid word holds eight bins (bins ``8w`` to ``8w+7`` in word ``w``), bin
``8w+j`` in bits ``32j+31`` to ``32j``, with I in the low half of each 32-bit
slot. Words 0 to 255 of a grid stand in its first macro and words 256 to 511
in its second. The carrier fills words 307 to 511 and 0 to 204. Words 204 and
307 are partly filled; the ingress writes them whole with zeros in the guard
slots (slots 6 and 7 of word 204, slots 0 and 1 of word 307).

Resource block ``r`` (0 to 272) holds subcarriers ``12r`` to ``12r+11``. Its
class is the ``tuser`` value of beat ``12r``.

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
     - Weight
   * - 0
     - guard or unused block
     - ring register ``WEIGHT_UNUSED``
   * - 1
     - QPSK
     - ring register ``WEIGHT_QPSK``
   * - 2
     - 16QAM
     - ring register ``WEIGHT_16QAM``
   * - 3
     - higher order
     - 0, fixed

Symbol processing
-----------------

A symbol is processed with ``N`` iterations, where ``N`` is the
``ITERATIONS`` register latched at processing start (0 reads as 1 and values
above 4 as 4). The coefficients of every tone are zero at the start of a
symbol. Iteration ``i`` (1 to ``N``) is one pass over bins 0 to 4,095 in
natural order:

1. Cancel: ``G'[k] = sat(G[k] - D[k], 16)`` for both I and Q, where ``D`` is
   the weighted tone sum of the coefficients found by iteration ``i-1`` (zero
   in iteration 1). ``G'`` is written back to the grid.
2. Feed: ``x[k] = sat(rnd(G'[k], 4), 12)`` enters the IFFT.
3. The IFFT gives 4,096 time samples ``y[t]``.
4. The peak finder lists the ``P`` largest samples above the threshold.
5. The excess unit turns the list into ``P`` tone coefficients.

The output pass then cancels with the coefficients of iteration ``N`` and
streams ``G'`` out in subcarrier order, without writing it back.

A bin is forced to zero (``G'[k] = 0``) in every pass when it lies outside the
carrier (bins 1,638 to 2,457) or when its subcarrier index is not below the
number of subcarriers received for the symbol (see :doc:`interface`, short
symbols). Such a bin also feeds zero to the IFFT and leaves the block as zero.

Detection IFFT
--------------

The IFFT computes ``y[t] = sum_k x[k] exp(+j 2 pi k t / 4096) / 64`` with the
radix-2² single-path delay-feedback structure, decimation in frequency, after
"Contribution à l'implémentation d'algorithmes de traitement numérique du
signal sur des architectures parallèles très performantes", chapter I,
section 2.2. Bins enter in natural order and samples leave in bit-reversed
order: the sample at output position ``q`` is ``y[bitrev12(q)]``.

The arithmetic is defined on the frame as an array ``d`` of 4,096 complex
values, and the pipeline computes exactly the same values. There are six
stage pairs ``p = 0`` to 5 with block size ``M = 4096 / 4**p``. Within each
block of ``M`` values, position ``i`` runs from 0 to ``M-1``.

1. BF2I (stages 1, 3, 5, 7, 9, 11). For ``i < M/2``, with ``a = d[i]`` and
   ``b = d[i + M/2]``: ``d[i] = sat(rnd(a + b, 1), 12)`` and
   ``d[i + M/2] = sat(rnd(a - b, 1), 12)``.
2. Trivial rotation. For ``3M/4 <= i < M``, ``d[i]`` is multiplied by ``+j``:
   ``(re, im)`` becomes ``(sat(-im, 12), re)``.
3. BF2II (stages 2, 4, 6, 8, 10, 12). In each half ``h`` (0 or ``M/2``), for
   ``i < M/4``, with ``a = d[h+i]`` and ``b = d[h+i+M/4]``:
   ``d[h+i] = sat(a + b, 12)`` and ``d[h+i+M/4] = sat(a - b, 12)``.
4. Rotation, for pairs 0 to 4 only. Position ``i = qM/4 + r`` (``q`` 0 to 3)
   is multiplied by ``W = exp(+j 2 pi e / M)`` with ``e = r * bitrev2(q)``,
   that is ``e = 0, 2r, r, 3r`` for ``q = 0, 1, 2, 3``. With the table values
   ``C`` and ``S`` of the angle ``2 pi e / M``:
   ``re' = sat(rnd(re*C - im*S, 11), 12)`` and
   ``im' = sat(rnd(re*S + im*C, 11), 12)``.

The table is stored for the first octant only, angles ``2 pi k / 4096``
with ``k`` 0 to 512, as ``C = sat(rnd_real(2048 cos), 12)`` and
``S = sat(rnd_real(2048 sin), 12)``, where ``rnd_real`` rounds a real number
to nearest with ties away from zero. Every other angle takes a stored pair
with its components swapped or negated by octant symmetry, the
negative-index factors being conjugates, after the same thesis, chapter II,
section 4. Note that an angle near pi therefore reads ``C = -2047``, not
-2048, because the stored value at angle 0 is clamped to 2047. A rotation by
``e = 0`` is a multiplication by ``(2047, 0)`` like any other.

The scaling schedule halves the data at each BF2I, so the IFFT scales by
1/64 in all. A grid at the nominal level (rms 4,582, -17 dBFS) gives time
samples at an rms of about 258 in Q1.11 units, so the largest sample of a
fully loaded 16QAM symbol (about 830, and about 870 at the widest
intermediate stage) leaves 7 dB of headroom below the 12-bit limit.
``model/cfr_model.py --report`` prints the largest intermediate value of
every stage for the test cases.

Peak finder
-----------

Each IFFT sample gives ``m = re*re + im*im`` (24 bits, unsigned). A sample
is a candidate when ``m > THRESHOLD``. The list holds at most ``P`` entries,
sorted by ``m`` from largest to smallest, each with ``m``, the time index
``t`` and the sample ``(re, im)``. A candidate is inserted ahead of the first
entry whose magnitude is smaller than its own. Among equal magnitudes the
entry that arrived first (in output order, not time order) stays ahead, and
the candidate that would be entry ``P+1`` is dropped. An empty entry gives a
zero coefficient.

Excess unit
-----------

The clipping level is fixed at ``A = 640`` in Q1.11 units (``A*A =
409,600``). The excess factor is read from a 256-entry table indexed by
``idx = min(m >> 15, 255)``:

``F[idx] = min(255, rnd_real(256 * max(0, 1 - A / sqrt((idx + 0.5) * 32768))))``

The coefficient of a listed peak is ``c = sat(rnd(y * F[idx], 8), 12)`` for
I and Q. The threshold only decides which samples are listed. Its normal
range is ``A*A / 2`` to ``A*A`` (204,800 to 409,600). Below the range more
samples are listed whose factor is zero, so the list fills with samples that
are not cancelled. Above it, samples between ``A`` and ``sqrt(THRESHOLD)``
are not cancelled.

Cancellation tones
------------------

Tone generator ``p`` holds the coefficient ``c_p`` and the time index ``t_p``
of list entry ``p``. For bin ``k`` its phase is ``phi = (k * t_p) mod 4096``,
kept by an accumulator that adds ``t_p`` per bin, and its tone is
``c_p * exp(-j 2 pi phi / 4096)``:

``tone_re = sat(rnd(c_re*C + c_im*S, 11), 12)`` and
``tone_im = sat(rnd(c_im*C - c_re*S, 11), 12)``

with ``C`` and ``S`` from the same folded table as the IFFT. The output pass
starts at bin 2,458, where the phase is ``(2458 * t_p) mod 4096``.

The tone sum weighs the sum by the class of the bin's resource block:

``D[k] = sat(rnd((tone_0 + ... + tone_(P-1)) * w, 10), 16)``

The shift of 10 is the cancellation scale: with every block at full weight,
one iteration lowers a listed peak by about 0.8 of its excess.

Unit interfaces
---------------

Every unit runs on ``clk_core`` unless stated and takes the synchronized
reset ``rst_n`` (synchronous, active low). Vectors of ``P`` values are packed
with entry 0 in the low bits. Latencies are fixed and named by a
``localparam`` in the unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Inputs
     - Outputs
   * - ``cfr_ifft``
     - ``active`` (the pipeline advances), ``start`` (first sample of a
       frame), ``in_re``, ``in_im`` [11:0], ``scan_en``
     - ``out_valid`` for exactly 4,096 cycles ``LATENCY`` cycles after
       ``start``, ``out_re``, ``out_im`` [11:0], ``out_time`` [11:0]
       (``bitrev12`` of the output position)
   * - ``cfr_peak_finder``
     - ``clear``, ``threshold`` [23:0], ``in_valid``, ``in_re``, ``in_im``,
       ``in_time``
     - ``peak_valid`` [P-1:0], ``peak_mag`` [24P-1:0], ``peak_time``,
       ``peak_re``, ``peak_im`` [12P-1:0], final ``LATENCY`` cycles after the
       last ``in_valid``
   * - ``cfr_excess``
     - ``start``, the peak list
     - ``done`` pulse ``LATENCY`` cycles after ``start``, ``coef_re``,
       ``coef_im``, ``coef_time`` [12P-1:0]
   * - ``cfr_tone_gen``
     - ``load``, ``coef_re``, ``coef_im``, ``coef_time`` [11:0], ``enable``
       (clock gate), ``bin_valid``, ``bin_first``, ``order`` (0 natural from
       bin 0, 1 subcarrier order from bin 2,458), ``scan_en``
     - ``tone_re``, ``tone_im`` [11:0], ``LATENCY`` cycles after
       ``bin_valid``
   * - ``cfr_tone_sum``
     - ``tone_re``, ``tone_im`` [12P-1:0], ``weight`` [7:0], aligned
     - ``delta_re``, ``delta_im`` [15:0], ``LATENCY`` cycles later
