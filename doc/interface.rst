Caliper-CFR interface
=====================

This document specifies what is seen at the ports and in the ring registers
of ``cfr``, fully enough to verify the block from. The arithmetic is given in
:doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     -
     - west
     - core clock, 941 ps
   * - ``clk_ring``
     - in
     -
     - west
     - ring clock, 8 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - west
     - core reset, asserted low, asynchronous assertion
   * - ``rst_ring_n``
     - in
     - async
     - west
     - ring reset, asserted low, asynchronous assertion
   * - ``s_axis_tdata[31:0]``
     - in
     - ``clk_core``
     - west
     - subcarrier, I in [15:0], Q in [31:16], Q1.15
   * - ``s_axis_tuser[1:0]``
     - in
     - ``clk_core``
     - west
     - resource-block class
   * - ``s_axis_tlast``
     - in
     - ``clk_core``
     - west
     - last subcarrier of a symbol
   * - ``s_axis_tvalid``
     - in
     - ``clk_core``
     - west
     -
   * - ``s_axis_tready``
     - out
     - ``clk_core``
     - west
     -
   * - ``m_axis_tdata[31:0]``
     - out
     - ``clk_core``
     - east
     - corrected subcarrier, same format as the input
   * - ``m_axis_tuser[1:0]``
     - out
     - ``clk_core``
     - east
     - class of the subcarrier's resource block
   * - ``m_axis_tlast``
     - out
     - ``clk_core``
     - east
     - subcarrier 3,275
   * - ``m_axis_tvalid``
     - out
     - ``clk_core``
     - east
     -
   * - ``m_axis_tready``
     - in
     - ``clk_core``
     - east
     -
   * - ``sym_strobe_in``
     - in
     - ``clk_core``
     - south
     - symbol strobe from the instance below, one-cycle pulse
   * - ``sym_strobe_out``
     - out
     - ``clk_core``
     - north
     - ``sym_strobe_in`` delayed by one cycle
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - ``clk_ring``
     - south
     - register ring from the instance below
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - ``clk_ring``
     - north
     - register ring to the instance above, one cycle later
   * - ``scan_en``, ``test_mode``
     - in
     -
     - west
     - scan shift enable and test mode, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - shift clock of the chain
     - south
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - shift clock of the chain
     - north
     - scan chain outputs, 0 until the chains are stitched

Input stream
------------

A symbol is a burst of beats on ``s_axis``. Beat ``n`` of a symbol is
subcarrier ``n``, and the class of resource block ``r`` is the ``tuser`` of
beat ``12r``. The symbol closes at the beat with ``tlast`` or at beat 3,275,
whichever comes first. Gaps in ``tvalid`` are allowed anywhere.

``s_axis_tready`` is driven by a register and the synchronized reset, so it
never depends on the inputs of the same cycle. The engine is busy from the
acceptance of a symbol's closing beat until the output pass of that symbol
has read its last bin, and it can start the next symbol once it is free.
While the engine is busy, ``s_axis_tready`` is low on beat 3,275, so that
the closing beat of a normal or long symbol is accepted only when its
processing can start.
All other beats are accepted at once, with two exceptions:

* ``s_axis_tready`` is low while ``rst_core_n`` is asserted and rises at
  the third ``clk_core`` edge after its release (the fourth when the reset
  synchronizer misses the first edge).
* A short symbol whose ``tlast`` comes while the engine is busy is accepted
  at once, since the ready cannot follow ``tlast``. Its processing is then
  deferred until the engine is free, and ``s_axis_tready`` is low from the
  cycle after its closing beat until the cycle after processing can start.

As a result a source that sends symbols back to back settles at one symbol
per processing schedule, and the latency below holds for every symbol.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Normal symbol (``tlast`` on beat 3,275)
     - processed and sent
   * - Long symbol (no ``tlast`` by beat 3,275)
     - the first 3,276 beats are processed; later beats up to and including
       the next ``tlast`` are accepted and dropped without starting a symbol;
       ``STATUS.long`` is set
   * - Short symbol (``tlast`` on beat ``K - 1``, ``K < 3,276``)
     - subcarriers ``K`` to 3,275 are zero in every pass and leave the block
       as zero with class 0, also in a block that started before beat ``K``;
       ``STATUS.short`` is set
   * - First beats after ``rst_core_n`` is released
     - accepted and dropped up to and including the next ``tlast``;
       ``STATUS.resync`` is set when a beat is dropped. A source aligns the
       block by sending a single beat with ``tlast``.

Processing starts at most 8 cycles after the closing beat is accepted, or
for a deferred short symbol in the cycle in which ``s_axis_tready`` rises
again. It follows a fixed schedule that does not depend on the data or on
the iteration count. The last corrected subcarrier
leaves at most 37,900 cycles after the closing beat was accepted (for a
deferred short symbol, after ``s_axis_tready`` rises again), as long as
``m_axis_tready`` is low for at most 900 cycles of the output burst. A longer
stall delays the output and the next symbol by its excess, and loses no
data.

Output stream
-------------

Each symbol leaves as one burst of 3,276 beats on ``m_axis`` in subcarrier
order, with the class of each subcarrier's block in ``tuser`` (class 0 for
the missing subcarriers of a short symbol) and ``tlast`` on the last beat.
Gaps in ``tvalid`` can occur. Once ``m_axis_tvalid`` is high it stays high,
with stable data, until the beat is accepted, except when ``rst_core_n`` is
asserted: the burst then ends without ``tlast`` and the symbols in the block
are lost.

Symbol strobe
-------------

``sym_strobe_in`` is registered once, without reset, and drives
``sym_strobe_out`` and the block. The registered strobe advances
``STROBE_COUNT`` and is the point at which a committed set becomes active
(see Configuration activation). Instance ``k`` of a column sees the strobe
``k`` cycles after instance 0, so the 16 instances see it spread over 15
cycles. Processing starts at most 8 cycles after the closing beat of a
symbol. The controller must keep ``sym_strobe_in`` of instance 0 at least 16
cycles away from the closing beat of a symbol, so that every instance's
strobe lies on the same side of its processing start and every instance
changes configuration at the same symbol. The rule cannot keep the strobe
away from the start of a deferred short symbol, which the engine sets, so the
instances of a column may take such a symbol with different sets.

Register ring
-------------

The ring is a chain of 8-bit beats on ``clk_ring``. A frame is three beats
with ``valid`` high in consecutive cycles, and frames are separated by at
least one idle beat (``valid`` low). Every instance registers the ring once,
without reset, so a frame passes an instance in one cycle, whatever the state
of the instance.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0 (header)
     - [7:6]
     - status: 0 pending, 1 done, 2 refused, 3 reserved
   * - 0
     - [5]
     - 1 read, 0 write
   * - 0
     - [4]
     - 0
   * - 0
     - [3:0]
     - hop count
   * - 1
     - [7:0]
     - register address
   * - 2
     - [7:0]
     - write data, or the read data that the target returns

A header is the first beat with ``valid`` after an idle beat. The header
detection and the hop count live in the pass-through logic, which has no
reset, so a frame for another instance is forwarded correctly through an
instance in reset.

.. list-table::
   :header-rows: 1

   * - Header received
     - Forwarded as
   * - status pending, hop count not 0
     - hop count less one, rest unchanged
   * - status pending, hop count 0, node ready
     - status done; a write updates the register, a read replaces beat 2
       with the register value
   * - status pending, hop count 0, node not ready
     - status refused, no access
   * - status done, refused or reserved
     - unchanged, never taken

A node is not ready from the assertion of ``rst_ring_n`` on, so a header
sampled at the first ``clk_ring`` edge after an assertion between edges is
refused. After the release the node is ready once it has sampled an idle beat
at the third edge or later. A header follows an idle beat, so a header
sampled at one of the first three edges after the release is refused (four
when the reset synchronizer misses the first edge) and a later one is taken.
A ring reset asserted after a header has left the node marked done, but
before the frame's last beat, loses the access although the returned header
reads done.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``THRESHOLD0``
     - RW
     - 0x00
     - threshold bits 7:0
   * - 0x01
     - ``THRESHOLD1``
     - RW
     - 0x40
     - threshold bits 15:8
   * - 0x02
     - ``THRESHOLD2``
     - RW
     - 0x06
     - threshold bits 23:16
   * - 0x03
     - ``WEIGHT_UNUSED``
     - RW
     - 0xFF
     - weight of class 0, Q0.8
   * - 0x04
     - ``WEIGHT_QPSK``
     - RW
     - 0x40
     - weight of class 1
   * - 0x05
     - ``WEIGHT_16QAM``
     - RW
     - 0x20
     - weight of class 2
   * - 0x06
     - ``ITERATIONS``
     - RW
     - 0x04
     - bits 2:0, iterations per symbol. Bits 2:0 read back as written and
       bits 7:3 read 0. A count of 0 gives one iteration and 5 to 7 give
       four.
   * - 0x07
     - ``COMMIT``
     - W, R
     - 0x01
     - a write of any value commits, and the set becomes active at the next
       strobe after it arrives; reads bit 0 = transfer to the core in
       progress, which is 1 after a ring reset until the default set has
       been sent
   * - 0x08
     - ``STATUS``
     - R
     - 0x00
     - status bits, see below
   * - 0x09
     - ``STROBE_COUNT``
     - R
     - 0x00
     - strobes seen by the core, modulo 256
   * - 0x0A
     - ``SYMBOL_COUNT``
     - R
     - 0x00
     - symbols started by the core, modulo 256
   * - 0x0B
     - ``COMMIT_AT``
     - W, R
     - 0x01
     - a write of value ``A`` commits like ``COMMIT``, and the set becomes
       active at the strobe that brings ``STROBE_COUNT`` to ``A``; reads
       bit 0 = transfer to the core in progress, as ``COMMIT``

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - Name
     - Meaning
   * - 0
     - ``long``
     - a long symbol was received, set when beat 3,275 is accepted without
       ``tlast``
   * - 1
     - ``short``
     - a short symbol was received
   * - 2
     - ``resync``
     - a beat was dropped after ``rst_core_n``
   * - 3
     - ``stall``
     - the output stalled for over 900 cycles in one burst, set at the 901st
       cycle of a burst with ``m_axis_tvalid`` high and ``m_axis_tready`` low,
       consecutive or not
   * - 4
     - ``default``
     - 1 while the active set's values equal the reset values of registers
       0x00 to 0x06, however the set arrived
   * - 5
     - ``pending``
     - a set has arrived and waits for its activating strobe
   * - 6
     - ``late``
     - written at each snapshot arrival, 1 for a timed snapshot that was
       not taken for its count (outside the window, or the first snapshot
       after a core reset) and 0 for any other snapshot
   * - 7
     - ``timed``
     - the pending set is timed and waits for the strobe that brings
       ``STROBE_COUNT`` to its ``A``

Bits 0 to 3 are sticky until ``rst_core_n``, and ``rst_core_n`` also clears
``late``. Addresses 0x0C and above read 0 and ignore writes.

Registers 0x00 to 0x06 are shadow registers. A write to ``COMMIT`` or
``COMMIT_AT`` copies them into the committed set, which is kept in the ring
domain with the kind of the commit (timed after ``COMMIT_AT``, untimed after
``COMMIT`` and after a ring reset) and the written ``A``. The committed set is
then sent to the core as one snapshot that carries the kind and ``A``. A
commit written while a transfer is in progress is sent when that transfer
ends.

After a core reset the core asks for the committed set again, and the ring
domain sends it as the reload. Nothing is sent to a core that is in reset or
that the ring domain has not yet seen leave reset. The reload carries the set
committed when the ring domain sees the core out of reset, so a commit
written during the core reset goes into it. A commit written after that,
while the reload is in transfer, follows it. A snapshot that was in transfer
when the core reset was asserted is acknowledged by the core without being
taken, and the reload is sent after it. Bit 0 of ``COMMIT`` and
``COMMIT_AT`` reads 1 from the start of a core reset's status blank (see the
table) until the reload's transfer has ended, and after a ring reset until
the default set has been sent.

The crossing takes the times below. Each part is counted in cycles of its
clock, and a synchronizer that misses an edge adds one cycle to its part. An
arrival is counted to the start of the arrival cycle.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Parts in order
     - Time
   * - release of ``rst_core_n``
     - arrival of the reload
     - 2 to 3 ``clk_core`` (reset synchronizer, reload request), 3 to 4
       ``clk_ring`` (synchronizer, load, request), 2 to 3 ``clk_core``
       (synchronizer, capture)
     - 28 to 38 ns
   * - release of ``rst_core_n``, with a snapshot in transfer at the reset
     - arrival of the reload
     - 4 to 5 ``clk_core`` (reset synchronizer, synchronizer, acknowledge),
       6 to 7 ``clk_ring`` (the old snapshot's handshake, load, request),
       2 to 3 ``clk_core``
     - 54 to 64 ns
   * - ``clk_ring`` edge that samples a commit's last beat, no transfer in
       progress
     - arrival of the snapshot
     - 3 ``clk_ring`` (committed set, load, request), 2 to 3 ``clk_core``
     - 26 to 27 ns
   * - the same, behind a transfer in progress
     - arrival of the snapshot
     - 3 to 9 ``clk_ring``, 2 to 3 ``clk_core``
     - 26 to 75 ns
   * - assertion of ``rst_core_n``
     - the ring domain's status registers read 0
     - 0 to 1 ``clk_core`` (reload), 2 to 3 ``clk_ring`` (synchronizer,
       clear)
     - 16 to 25 ns

The status registers are copied from the core continually, every few hundred
nanoseconds, and a change in the core reaches the ring domain within 1 us.
After a core reset ``STATUS``, ``STROBE_COUNT`` and ``SYMBOL_COUNT`` read 0,
from the time in the table until the first status copy that reaches the ring
domain after the reload's arrival. After a ring reset they read 0 until a
copy made after the release arrives, which takes less than 1 us.

Configuration activation
------------------------

The core holds an active set and at most one pending set. Processing start
latches the active set for the whole symbol. A snapshot that arrives becomes
the pending set, replacing any earlier pending set together with its timing,
and a later strobe makes the pending set active. Which strobe that is depends
on the kind of the snapshot. Let ``n`` be the strobe count after the arrival
cycle (the count plus one when a registered strobe falls in that cycle) and
``d = (A - n) mod 256``.

.. list-table::
   :header-rows: 1

   * - Snapshot
     - Becomes active at
     - ``late``
     - ``timed`` while pending
   * - untimed (``COMMIT``, or the default set after a ring reset)
     - the next strobe after the arrival cycle
     - 0
     - 0
   * - timed, ``1 <= d <= 4`` (in time)
     - the strobe that brings ``STROBE_COUNT`` to ``A``, the ``d``\ th strobe
       after the arrival cycle
     - 0
     - 1
   * - timed, ``d = 0`` or ``d >= 5`` (late)
     - the next strobe after the arrival cycle
     - 1
     - 0
   * - timed, first snapshot after a core reset
     - the next strobe after the arrival cycle
     - 1
     - 0

A strobe that does not bring the count to ``A`` leaves an in-time set
pending. An ``A`` more than four strobes ahead is treated as late rather than
waited for, so that an instance whose count restarted after a core reset
takes the set at the next strobe and shows ``late``, instead of holding it
for many symbols.

After a core reset the core runs on the default set, its count restarts at 0,
and it receives the committed set again as the reload (see Registers). The
reload is the first snapshot after the reset. It becomes active at the next
strobe after it arrives whatever its kind, because its ``A`` refers to a
count from before the reset, and a timed reload sets ``late``.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - timed snapshot arrives in the cycle of the strobe that brings the
       count to ``A``
     - late (``n = A``, ``d = 0``), active at the next strobe
   * - timed snapshot arrives one cycle before that strobe
     - in time (``d = 1``), active at that strobe
   * - timed snapshot arrives one cycle after that strobe
     - late (``d = 0``), active at the next strobe
   * - ``A`` already reached or passed at the arrival
     - late (``d = 0``, or ``d >= 5`` for an ``A`` behind ``n``), active at
       the next strobe
   * - ``A`` four strobes ahead (``d = 4``)
     - in time, active at the fourth strobe after the arrival cycle
   * - ``A`` five strobes ahead (``d = 5``)
     - late, active at the next strobe
   * - ``A`` far ahead (``d >= 128``), for instance after a core reset
       restarted the count
     - late, active at the next strobe
   * - timed commit over a pending timed set
     - the second replaces the first, which is never active, and is judged
       against the count at its own arrival
   * - untimed commit over a pending timed set
     - the untimed set replaces the timed one and is active at the next
       strobe after it arrives, with ``timed`` = 0
   * - timed commit over a pending untimed set
     - the timed set replaces the untimed one, which is never active, and
       waits for its ``A`` when in time
   * - commit while a transfer is in progress
     - the latest commit is sent, with its kind and ``A``, when the current
       transfer ends
   * - ``rst_core_n`` between a timed commit and its activation, or a timed
       commit written during the core reset
     - the core runs on the default set, any pending set is lost and the
       count restarts at 0. The reload carries the commit and is active at
       the next strobe after it arrives, with ``late`` = 1 and ``timed`` = 0.
   * - ``rst_ring_n`` between a timed commit and its activation
     - the default set is sent untimed, replaces the pending set and is
       active at the next strobe after it arrives, with ``late`` = 0 and
       ``timed`` = 0
   * - count wraps around (count 254, ``A`` = 0)
     - in time (``d`` = 2, taken modulo 256), active at the strobe that
       brings the count from 255 to 0
   * - strobe in the cycle of processing start
     - the symbol uses the set that was active before the strobe
   * - untimed snapshot arrives in the cycle of a strobe
     - the snapshot waits for the next strobe, and the strobe takes the set
       that was pending before
   * - ring write to a shadow register during a transfer
     - the transfer carries the committed set, its kind and ``A``,
       unaffected

Column update
~~~~~~~~~~~~~

A column is updated with one commit frame per instance, 16 frames of four
beats or about 512 ns, and the strobe is asynchronous to the ring. With
``COMMIT_AT`` every instance takes the new set at the same strobe, wherever
the strobe falls among the frames. The controller updates the column as
follows.

#. Write registers 0x00 to 0x06 of every instance. This can be done at any
   time, since the core sees the shadow registers only through a commit.
#. Read ``STATUS`` of every instance and go on only when every instance
   reads ``pending`` = 0. Only one update is made at a time, because a commit
   that replaces the pending set of an earlier update can split the column.
#. Read ``STROBE_COUNT`` of all 16 instances (a pass). Wait at least 2 us
   after the end of the pass and read all 16 again. Repeat until two
   consecutive passes agree in every instance, and keep the counts ``c_i`` of
   the last pass. A status copy lags the core by at most 1 us, so equal reads
   2 us apart mean that no strobe reached the instance between them, and the
   counts ``c_i`` refer to one common moment outside the spread of a strobe
   up the column. A pass that reads the blank after a reset normally
   disagrees with the next one. A core reset that lasts through both passes
   can pass step 5 and is shown by step 6, as described below.
#. Write ``COMMIT_AT`` to every instance ``i`` with
   ``A_i = (c_i + 2) mod 256``. At most 30 us may pass from the start of the
   last read pass until the last commit has arrived in its core. Strobes
   come about 35.7 us apart, so at most one strobe passes before every
   commit has arrived. The budget runs to the arrival and not to the write,
   because a commit written shortly before a second strobe can arrive after
   it and be late.
#. Read ``COMMIT_AT`` of every instance until bit 0 reads 0, then wait more
   than 1 us, because a status copy taken before the arrival can still be in
   the ring domain. Read ``STATUS`` and ``STROBE_COUNT`` of every instance and
   check ``pending`` = 1, ``timed`` = 1, ``late`` = 0 and
   ``(A_i - STROBE_COUNT) mod 256`` = 1 or 2. Read back registers 0x00 to
   0x06 and compare them with what was written. The column then changes at
   one common strobe, the second after the last pass of step 3. An instance
   that fails a check had a reset or missed the budget. It is reported and
   committed again.
#. More than 1 us after the activating strobe and before the next strobe,
   read ``STATUS`` of every instance (``pending``, ``late`` and ``timed`` =
   0). Read registers 0x00 to 0x06 again. This shows a reset that came after
   step 5, and the core reset through step 3 described below.

The read-back in step 5 shows a ring reset between steps 1 and 4, which
leaves the status bits as expected but commits the reset values. A ring
reset after the commit sends the default set untimed, which clears
``timed``.

A core reset of instance ``k`` that lasts through both passes of step 3 gives
``c_k`` = 0 and ``A_k`` = 2. When the reset ends after the column's first
strobe after the last pass, and the ring domain sees the core out of reset
before the commit of step 4 is written, the instance misses that strobe. Its
commit follows the reload and is in time (``d`` = 2), so it passes step 5
with ``(A_k - STROBE_COUNT) mod 256`` = 2. The instance then takes the new
set one strobe after the column, and the symbol that starts between the two
strobes runs on the default set there. Step 6 shows it as ``pending`` = 1 and
``timed`` = 1. A reset that ends before that strobe, by more than the two
cycles given under Resets, leaves the instance in step with the column. One
that ends after the commit has been written puts the commit into the reload,
which step 5 shows as ``late`` = 1.

The untimed form of the procedure uses ``COMMIT``. The controller
waits 1 us after a strobe, reads ``STROBE_COUNT`` of every instance, writes
``COMMIT`` to every instance, waits 1 us and reads every count again. This
form can split the column. When a strobe falls among the 16 commit frames,
the instances committed before it take the new set one symbol earlier than
the rest. A count that changed between an instance's two reads shows the
split. The split lasts one symbol, since the later instances hold the set as
pending. Each instance's counts are compared with its own earlier read,
since a core reset restarts that instance's count at 0.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer at the second edge of its clock after the pin rises, or at the
third when the synchronizer misses the first edge.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_core_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low while it is asserted.
       The symbols in the block are lost and an output burst in progress ends
       without ``tlast``. After the release the ingress drops beats up to and
       including the next ``tlast``, the core runs on the default set with
       ``STROBE_COUNT`` at 0, receives the reload and activates it at the next
       strobe after it arrives. A strobe registered at the first ``clk_core``
       edge after the release is not counted, nor one at the second when the
       synchronizer misses the first edge. The ring and the shadow registers
       are unaffected.
   * - ``rst_ring_n`` alone
     - Shadow and committed registers return to their reset values. Frames
       for other instances pass through. Frames for this instance are
       refused until the node is ready. The ring domain then sends the
       default set to the core, untimed, and the core activates it at the
       next strobe. Processing and the streams are unaffected.
   * - both
     - both of the above. The reload carries the default set, or a commit
       written after the ring's release, and is active at the next strobe
       after it arrives.

The pass-through registers of the ring and the strobe take no reset, so a
reset of one instance never cuts the ring or the strobe of the instances
above it.

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both
are 1 and both clocks run at 10 ns. There are eight chains: chain 0 holds the
``clk_ring`` flip-flops and chains 1 to 7 the ``clk_core`` flip-flops.
Every functional flip-flop is on the chain of its clock domain, and the
spare flip-flops are on none.
``test_mode`` bypasses the reset synchronizers so that the reset pins control
the flip-flops directly.
