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
``ITERATIONS`` register latched at processing start (a count of 0 gives one
iteration and 5 to 7 give four). The coefficients of every tone are zero at the start of a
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
       (``bitrev12`` of the output position), all three undefined while
       ``out_valid`` is low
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
   * - ``cfr_ring_node`` (``clk_ring``)
     - ``ring_in_valid``, ``ring_in_data`` [7:0], ``commit_busy``, the
       ring's copies of the status words
     - ``ring_out_valid``, ``ring_out_data`` [7:0], the shadow registers,
       ``commit`` (pulse after a write to ``COMMIT`` or ``COMMIT_AT``),
       ``commit_timed`` (1 for ``COMMIT_AT``), ``commit_count`` [7:0] (the
       written ``A``)
   * - ``cfr_config_sync`` (both clocks and both resets)
     - ``commit``, ``commit_timed``, ``commit_count``, the shadow registers,
       the core's status words
     - ``commit_busy``, the ring's copies of the status words,
       ``cfg_valid`` (pulse at a snapshot's arrival), ``cfg_reload`` (first
       snapshot after a core reset), ``cfg_timed``, ``cfg_count`` [7:0] and
       the set, held from the arrival
   * - ``cfr_strobe``
     - ``strobe_in``, ``cfg_valid``, ``cfg_reload``, ``cfg_timed``,
       ``cfg_count``, the set
     - ``strobe_out``, the active set, ``running_default``, ``set_pending``,
       ``set_timed``, ``set_late``, ``strobe_count`` [7:0]

Symbol schedule
---------------

Every symbol follows the same schedule, whatever its data and iteration
count. Processing starts 3 cycles after the closing beat is accepted. Four
iteration slots of 8,392 cycles follow. In each slot the cancel pass issues
4,096 bins, the IFFT drains them after its latency of 4,129 cycles, the peak
list is final 3 cycles after the last sample and the excess unit loads the
tone coefficients ``P + 4`` cycles later. At P = 2 the loop ends at cycle
8,250 of the slot, which leaves 142 cycles to spare. A slot that the
iteration count leaves out is idle. The output pass follows in the fifth
slot and issues the 3,276 active bins in groups of eight, a group only when
the egress FIFO (32 entries) has room for it and for the bins in flight.

.. list-table::
   :header-rows: 1

   * - Phase
     - Budget (cycles)
     - Design (cycles)
   * - closing beat to processing start
     - 8
     - 3
   * - each of four iterations
     - 8,192 + 200
     - 8,392
   * - output pass, without stalls
     - 3,276 + 40
     - at most 3,316
   * - closing beat to last output beat
     - 37,900
     - 36,861 (bench, ``+test=workload``)

``m_axis_tready`` low for at most 900 cycles of a burst keeps the latency
within 37,900 cycles. The sequencer checks with assertions that each pass
and each loop step ends inside its slot.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Access
   * - grid A0, A1, B0, B1
     - fakeram7_256x256
     - two grids of 4,096 bins, eight bins a word, bins 0 to 2,047 in the
       first macro of a grid
     - fill: one write per eight bins; pass: one read and one write per
       eight cycles
   * - IFFT stage 1
     - fakeram7_256x256
     - 2,048-word delay line, eight slots a row
     - one row read and one written per eight cycles
   * - IFFT stage 2
     - fakeram_256x128
     - 1,024-word line, four slots a row
     - one read and one write per four cycles
   * - IFFT stage 3
     - fakeram_256x64
     - 512-word line, two slots a row
     - the single port busy every cycle
   * - IFFT stage 4
     - fakeregfile_128x64
     - 256-word line, two slots a row
     - separate read and write ports
   * - IFFT stage 5
     - fakeregfile_64x64
     - 128-word line, two slots a row
     - as stage 4

A delay-line slot holds one 24-bit sample (I in the low 12 bits) in a 32-bit
field whose upper bits are written as zero. Lines of 63 words and shorter
are flip-flops, as circular buffers from 3 words up (see Delay-line words),
and so are the resource-block classes. Every macro input comes from
a register and every macro output is registered before any logic, because
the macros have typical views only and a real SS access would be slower.
Sign-off derates the macros by 10%, and every figure that rests on their
views is an estimate.

Configuration path
------------------

The ring node holds the shadow registers of :doc:`interface`, Registers. A
write to ``COMMIT`` or ``COMMIT_AT`` pulses ``commit`` and records the commit
kind (timed for ``COMMIT_AT``) and the written byte ``A``. The configuration
crossing keeps the committed set in the ring domain with its timed flag and
``A``. A ring reset returns it to the default set, untimed with ``A`` = 0,
and sends it. The set, the flag and ``A`` travel to the core together as one
snapshot on a four-phase handshake, and the core side marks the first
snapshot after a core reset as a reload. The status words travel back on a
second handshake, which starts again once the previous transfer has ended and
31 core cycles have passed, so the ring's copies are refreshed every few
hundred nanoseconds and not only on a change.

A core reset sets ``reload``, which blanks the ring's status copies, and the
core raises a second level, ``reload_request``, from its first edge out of
reset until it takes the reload. The ring domain loads nothing for the core
while it sees ``reload`` without ``reload_request``, so a commit made during
the core reset goes into the reload. A request that is already high when a
side leaves reset was loaded before the reset ended, so it is acknowledged
without a capture: the core takes a snapshot, and the ring a status copy,
only once it has seen the request low after its release. The ring node takes
its ``ready`` register and the synchronized ring reset together into each
header's status and target and into the access, because the synchronizer's
output falls at once while ``ready`` clears only at the next edge.

The strobe stage registers the strobe, counts it in ``strobe_count`` and
holds the active set and the pending set. With the pending set it keeps the
count before activation, ``A - 1``, and a flag that the set waits for it.
At a snapshot's arrival the window is judged on ``d = (A - n) mod 256`` with
``n = strobe_count + strobe_out``. The stage forms ``A - strobe_count`` and
takes 2 to 5 in the cycle of a strobe and 1 to 4 otherwise, so that the
strobe only selects the window and stays off the subtraction. The set waits
for its count when the snapshot is timed, is not a reload and has
``1 <= d <= 4`` (the window). Any other
snapshot is active at the next strobe. ``set_late`` is written at each
arrival, 1 for a timed snapshot that does not wait for its count and 0
otherwise, and is cleared by the core reset. A registered strobe makes the
pending set active when the set does not wait for a count, or when
``strobe_count`` equals the count kept before activation. A snapshot in the cycle of a
strobe becomes pending after that strobe has taken the set pending before
it.

The status word holds, from bit 7 down, ``timed`` (a set is pending and waits
for its count), ``late``, ``pending``, ``default``, ``stall``, ``resync``,
``short`` and ``long``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
   * - ``clk_core``
     - 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C
     - every core register and all nine macros
   * - ``clk_ring``
     - 8 ns, asynchronous to ``clk_core``
     - ring node and the ring side of the configuration crossing

Setup uncertainty is 28 ps and hold uncertainty 8 ps, with 5% early and
late derates on cells and nets.

Clock gating
~~~~~~~~~~~~

The clock is gated at four levels, all with the library's integrated gate
(``ICGx2_ASAP7_75t_L``, a latch on the enable, test enable ``SE``).

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Registers or pins behind them
   * - Unit, written in the RTL as ``cfr_clock_gate``
     - 11
     - the IFFT stages, the tone generators, the peak finder, the ingress
       and the egress, stopped while idle
   * - Memory, written in each SRAM wrapper as ``cfr_clock_gate``
     - 11, one for each single-port macro and one for each port of a
       register file
     - the macro's clock pin, running only in the cycles of an access
   * - Delay-line word, written in ``cfr_ifft_delay`` as ``cfr_clock_gate``
     - 119, one for each word of the IFFT's lines of 3 to 63 words
     - the word's 24 flip-flops, clocked only in the cycle in which the word
       is written
   * - Register, inferred by synthesis from register enables
     - one for each enable group of 2 bits or more, at most 32 bits a gate
     - every register that holds its value through an enable

Memory gates
^^^^^^^^^^^^

The memory views charge the clock pin's internal energy at every clock
edge, whether or not ``ce_in`` is asserted, and the memories are idle most
of the time (a grid memory is accessed in 3% of the cycles, the IFFT's
register files every other cycle). Each wrapper therefore gates its macro's
clock with the access enable of that cycle. The enable is the same
registered signal that drives ``ce_in`` (``ren_in`` and ``wen_in`` for the
two ports of a register file), so the gate opens for exactly the edges at
which the macro acts, and the macro sees the same accesses as with a free
clock. The IFFT's memories belong to stage pairs whose clock is gated, and
their gates take the free clock with both the access enable and the pair's
enable. The macro clock then passes one gate, as every other memory's does,
and the gate's clock pin can be taken up the tree to meet the 50 ps hold
that the memories ask at their inputs. The edges are those of two gates in
series, since both latches are open in the same phase.

A grid memory's write registers stand beside its pins and reach them
through one inverter, about 50 ps at FF, so even a memory clocked from the
top of the tree leaves its write bits short of hold. The register gate of
each such word therefore has delay cells below it, put in by the clock tree
hook (``flow/memory_write_skew.tcl``) while the word's registers keep 60 ps
of setup and their clock stays under 340 ps at SS, and the grid memories'
long leaf wires take the clock trunk's wide rule. The registers are then
clocked after the memory, and most of the hold buffers that each bit would
otherwise need are left out.

The wrapper's output register loads only in the cycle after a read
(``read_done``, the registered read enable) and then holds the word until
the next read. Every reader samples it in that cycle or later and before the
next read of the same macro, so the values seen by the logic are unchanged.
With a free clock the register also took the macro's output after a write,
which the memory leaves undefined.

The saving is an estimate on the memories' own views, whose clock-pin energy
is the same for an idle and an active edge. A compiled memory usually
charges most of that energy only with ``ce_in`` asserted, so on silicon
the gate saves mainly the clock buffer inside the macro and the clock
branch to it.

Delay-line words
^^^^^^^^^^^^^^^^

The IFFT's feedback lines of 3 to 63 words are circular buffers. A line of
``L`` words has a pointer, reset to 0 with the unit, that counts from 0 to
``L-1`` in each cycle in which its stage pair runs, and ``L`` word registers
without reset. Word ``i`` takes the line's input in the cycle in which the
pointer is ``i``. Its clock passes a gate of its own on the pair's free
clock, enabled by the pair's enable and the decoded pointer, so that no gate
is nested. The line's output is the word under the pointer, selected by an
AND-OR multiplexer on the same decode. A word is therefore read in the cycle
before it is written again, and the delay is exactly ``L`` running cycles,
as with the shift register that the line replaces. In each running cycle one
word of a line is clocked instead of all ``L``. The line of one word stays a
register.

After a reset the pointer starts again at 0, so the stale words of the frame
before the reset leave in another order than a shift register would give
them. They reach the IFFT's output only while ``out_valid`` is low, and the
IFFT's data outputs are defined only while it is high.

Register gates
^^^^^^^^^^^^^^

Synthesis turns each enable shared by 2 or more register bits into a gate
in place of the recirculating multiplexers. The class store is written one
2-bit entry at a time, so it holds 546 groups of 2 bits (1,092 bits, the
most enable bits of any unit), while the configuration words, counters,
pipeline registers, buffers and the memories' output registers form larger
groups. A minimum of 2 therefore takes in the class store, whose entries
are written once a symbol and hold otherwise. Groups larger than 32 bits are
split among several gates with one enable, so that a gate drives about one
leaf cluster of the clock tree.

Synthesis forms the groups before placement, so the registers of one gate
can be placed far apart (the write data of one grid memory lies beside two
memories). After the first global placement, ``flow/gate_split.tcl``
halves each such group along its wider side until every part lies within
40 um (width plus height), gives each part of 4 bits or more a copy of the
gate with the same enable and test enable, and places each gate at the
centroid of its registers. The clock tree is built of SLVT buffers, which
keeps the insertion within 350 ps with the gate's delay added.

Registers whose synchronous reset overrides the enable (configuration
words, counters and flags) are gated with the reset folded into the gate's
enable. Synthesis gates such an enable only where the reset is a timed
signal of the registers' clock. The reset comes through the test bypass of
``cfr_reset_sync``, so synthesis reads a copy of the functional constraints
(``flow/synth_sdc.py``) in which ``test_mode`` has an arrival on
``clk_core`` and the reset ports' ``set_max_delay`` is left out. That bound
applies only to the release at the synchronizers, but synthesis would read
it as an exception on every such enable. Layout, views and sign-off use the
constraints as written. The registers of ``clk_ring`` keep their multiplexer,
because their reset bypass would need an arrival on a second clock, which
makes ``test_mode`` a crossing. So do single bits with an enable of their
own, for which a gate costs more than the multiplexer. The words left are
listed with their reasons in ``tests/cases/clock_gates/ungated.txt``.

Every gate's test enable is on ``scan_en``, so that shift clocks every
flip-flop. Synthesis ties the inferred gates' test enable low, and
``flow/gate_test_enable.py`` moves it to ``scan_en`` in the netlist before
the floorplan. The scan enable then reaches the gates through the same
buffer tree as the scan flip-flops.

A gate's enable is checked at the gate's clock pin, which sees the clock
before the registers behind it by the gate's delay. Enable paths start at
registers on the same tree, so the check is an ordinary setup and hold
check with that much less time. The clock tree builder takes each gate as
a sink of the tree above it and builds a tree for each gated net, and the
insertion limit of 350 ps at SS holds at every register, gated or not.

Each reset has its own synchronizer (``cfr_reset_sync``), asserted
asynchronously and released after two clock edges, and acts synchronously
inside its domain, because ASAP7 has no scan flip-flop with an asynchronous
reset. In test mode the synchronizer is bypassed. The crossings are the
configuration snapshot (the set with its timed flag and ``A``) from
``clk_ring`` to ``clk_core``, the status words back, the handshake bits
through ``cfr_sync``, and the two resets. Each crossing's data path is
bounded by ``set_max_delay`` of one ``clk_core`` period, so that a word has
settled before its synchronized qualifier arrives.

The functional mode ``func`` has ``scan_en`` and ``test_mode`` at 0. The
shift mode ``shift`` has both at 1 and both clocks at 10 ns. There are eight
chains: chain 0 holds the ``clk_ring`` flip-flops and chains 1 to 7 the
``clk_core`` flip-flops, about 2,010 each, so no chain mixes clocks. The flow swaps the flip-flops for
scan flip-flops after the floorplan and stitches the chains by location
after global placement. Once the clock tree is built, each chain keeps its
flip-flops, its first and its last, and is ordered again so that it visits
the flip-flops of one clock net together. The clock nets follow the order
of the tree: the nets below one tree cell or gate come one after another,
and among siblings the latest clock goes first. A shift step between two
clock nets is derated on both clock paths below the cell where they part,
and that pessimism costs a hold buffer even where the two nets have no
skew, so the tree order keeps the split low wherever a chain must cross
branches.

Each memory asks for 50 ps of hold. Its clock pin has a leaf buffer of its
own (``BUFx16f``), which the flow moves up the tree one level at a time
while the memory's inputs have less than 30 ps of hold slack with placement
estimates, its paths keep 60 ps of setup, and the registers that take its
read data keep 30 ps of hold. The memories are thus clocked ahead of the
registers that feed them. A memory's clock pin loads 25 fF, so the gate in
front of a gated memory is an ``ICGx5`` placed beside the memory's clock
pin.

Floorplan
---------

The outline is an L whose bounding box is 1.4 times as wide as it is tall,
with a notch at the northeast corner a quarter of the width wide and a third
of the height tall. Its area is the standard-cell area of the synthesized
netlist plus the macro area, over a starting utilization of 53%:

``A = (S + M) / 0.53 = (11 / 12) W H``, with ``W = 1.4 H``

At P = 2 the synthesized cells cover ``S = 8,274`` um\ :sup:`2` and the nine
macros ``M = 16,587`` um\ :sup:`2`, so ``A = 46,907`` um\ :sup:`2`. Snapped
to the 0.54 um placement grid, the bounding box is 267.84 um by 191.16 um and
the notch 66.96 um by 63.72 um. ``flow/outline.py`` computes these figures
from the netlist.

Six macros are 84 um tall. Two of them in one column would leave under
20 um of the 191 um height for their halos and every wire between, so no two
of them share an x range.

- The four grid macros stand along the north edge west of the notch as two
  facing pairs, one pair a grid. The left macro of a pair is mirrored so
  that both pin edges face the channel between them, which holds the grid's
  word registers.
- The IFFT's 256x256 and 256x128 macros hang from the notch's south wall,
  two halos apart. The 256x64 and the two register files stand on the south
  edge beside the logic of stages 3 to 5.
- The ingress sits at the west edge by the IQ-in pins and the egress at the
  east edge below the notch. The loop logic fills the centre.
- The south and north pins of the ring, strobe and scan lie in one
  macro-free vertical channel between the two grid pairs, which also holds
  the ring node, the strobe stage and the configuration crossing.
- Each grid memory's word registers, those on its pins with the gates that
  serve one of them alone, are placed in their pair's channel above its
  mouth. The mouth, a halo deep on each side of the memories' south edge,
  has no rows, because the buses of the pair turn there.
- Macro halos are 4 um.
- Routing uses M1 to M7. The grid has M1 and M2 rails, M5 straps 0.216 um
  wide and M6 straps every 2.7 um for each rail, M5 straps every 1.08 um
  over each memory down to its M4 pins, and M7 straps 0.544 um wide every
  2.7 um for each rail as the block's supply pins. The M5 straps are as
  wide as the bar cut of the kit's wide M4 to M5 via. The chip's M8 lines,
  43.2 um apart for each rail, feed the M7 straps at their crossings. The
  grid is sized for any height of those lines against the block, and the
  analysis covers the 16 heights of the column.

The clock enters on the west edge at 0.47 of the height, the height of the
L's centroid. The longest branch from a root at the sinks' centroid is about
320 um, which costs 380 to 470 ps on the lower layers and 240 to 320 ps on
M6 and M7, so the trunk runs on M6 and M7 to keep the insertion under
350 ps.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - setup at SS
     - 941 ps less 28 ps uncertainty, 5% derates on cells and nets, 10% on
       the macros
   * - hold at SS and FF
     - 8 ps uncertainty, 5% derates
   * - placed timing of the trial netlist
     - within 47 ps of the period, with scan, clock gates and derates
   * - clock insertion
     - at most 350 ps at SS to every sink, macro clock pins included
   * - strobe inside the block
     - at most 370 ps from the pin to the register and 470 ps from the
       register to the pin, so that two abutted instances keep
       941 - 28 - 370 - 470 = 73 ps for the variation of their unshared
       trees (5% of 2 x 350 ps is 35 ps)
   * - ring inside the block
     - 3.6 ns each way
   * - static IR drop
     - 2% per rail, from the M7 feed points at the chip grid's crossings
   * - SLVT
     - at most 25% of the cells
   * - timing views
     - within 10 ps of the routed block on every boundary arc at SS, TT and
       FF

Release 2.0
-----------

Release 2.0 holds the timed activation of release 1.1 (``COMMIT_AT`` and
``STATUS`` bits 6 and 7, see :doc:`interface`) in the sources and builds the
block anew from them, with clock gating by enable and spare cells. The pins,
their order, the outline, the notch and the memory placement are those of
release 1.0. Releases 1.1 and 1.2 spliced the change into the routed
release 1.0 database as an engineering change order; their records are in
runs/eco-activation.rst.
