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

``s_axis_tready`` is driven by a register, so it never depends on the
inputs of the same cycle. The engine is busy from the acceptance of a
symbol's closing beat until the output pass of that symbol has read its
last bin, and
it can start the next symbol once it is free. While the engine is busy,
``s_axis_tready`` is low on beat 3,275, so that the closing beat of a
normal or long symbol is accepted only when its processing can start.
All other beats are accepted at once, with two exceptions:

* ``s_axis_tready`` is low while ``rst_core_n`` is asserted and in the
  first cycle after its release.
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
       as zero with class 0; blocks not started read class 0;
       ``STATUS.short`` is set
   * - First beats after ``rst_core_n`` is released
     - accepted and dropped up to and including the next ``tlast``;
       ``STATUS.resync`` is set when a beat is dropped. A source aligns the
       block by sending a single beat with ``tlast``.

Processing starts at most 8 cycles after the closing beat is accepted, or
for a deferred short symbol at most 8 cycles after the cycle in which
``s_axis_tready`` rises again. It follows a fixed schedule that does not
depend on the data or on the iteration count. The last corrected subcarrier
leaves at most 37,900 cycles after the closing beat was accepted (for a
deferred short symbol, after ``s_axis_tready`` rises again), as long as
``m_axis_tready`` is low for at most 900 cycles of the output burst. A longer
stall delays the output and the next symbol by its excess, and loses no
data.

Output stream
-------------

Each symbol leaves as one burst of 3,276 beats on ``m_axis`` in subcarrier
order, with the class of each subcarrier's block in ``tuser`` and ``tlast``
on the last beat. Gaps in ``tvalid`` can occur. Once ``m_axis_tvalid`` is
high it stays high, with stable data, until the beat is accepted, except
when ``rst_core_n`` is asserted: the burst then ends without ``tlast`` and
the symbols in the block are lost.

Symbol strobe
-------------

``sym_strobe_in`` is registered once, without reset, and drives
``sym_strobe_out`` and the block. The registered strobe is the point at which
a committed configuration becomes active (see below). A column of 16
instances sees the strobe spread over 15 cycles, far less than the
schedule's idle time before processing start, so every instance changes
configuration at the same symbol as long as the controller keeps the strobe
at least 16 cycles away from the closing beat of a symbol.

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

A node is not ready while ``rst_ring_n`` is asserted and after its release
until it has sampled an idle beat. A header in the first cycle after the
release is therefore refused. A ring reset asserted after a header has left
the node marked done, but before the frame's last beat, loses the access
although the returned header reads done.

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
     - bits 2:0, iterations per symbol (0 reads as 1, above 4 as 4)
   * - 0x07
     - ``COMMIT``
     - W, R
     - 0x00
     - a write of any value commits; reads bit 0 = transfer to the core in
       progress
   * - 0x08
     - ``STATUS``
     - R
     - 0x00
     - bit 0 ``long``, bit 1 ``short``, bit 2 ``resync``, bit 3 ``stall``
       (output stall over 900 cycles), bit 4 ``default`` (the core runs on
       the default set), bit 5 ``pending`` (a set waits for the strobe);
       bits 0 to 3 are sticky until ``rst_core_n``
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

Other addresses read 0 and ignore writes. Registers 0x00 to 0x06 are shadow
registers. A write to ``COMMIT`` copies them into the committed set, which is
kept in the ring domain, and sends the committed set to the core as one
snapshot. A commit written while a transfer is in progress is sent when that
transfer ends. The status registers reach the ring domain within 1 us
of a change in the core. From a core reset until the core has received its
set again, ``STATUS``, ``STROBE_COUNT`` and ``SYMBOL_COUNT`` read 0.

Configuration activation
------------------------

The core holds an active set and at most one pending set. A snapshot that
arrives becomes the pending set, replacing any earlier pending set. The next
strobe makes the pending set active. Processing start latches the active set
for the whole symbol.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - snapshot arrives in the cycle of a strobe
     - the snapshot waits for the next strobe
   * - strobe in the cycle of processing start
     - the symbol uses the set that was active before the strobe
   * - commit while a transfer is in progress
     - sent after the current transfer
   * - ring write to a shadow register during a transfer
     - the transfer carries the committed set, unaffected

A column is updated with one commit frame per instance, 16 frames of four
beats or about 512 ns. The strobe is asynchronous to the ring, so the
controller sends the commits right after a strobe and completes them well
before the next one (a symbol is about 35.7 us). It waits 1 us after the
strobe, reads ``STROBE_COUNT`` of every instance, sends the commits, waits
1 us again and reads every count once more. The waits let each status copy
reach the ring domain. When the count of any instance changed between its
two reads, a strobe fell inside the window. The instances committed before
that strobe then took the new set one symbol earlier than the rest, which no
controller can prevent once the strobe has come. The others hold the new set
as pending, so every instance runs on the new set from the next strobe on,
and a second commit of the same set changes nothing. The controller reports
the symbol in which the column was split. Each instance's counts are
compared with its own earlier read, since a core reset restarts that
instance's count at 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_core_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low while it is asserted.
       The symbols in the block are lost and an output burst in progress ends
       without ``tlast``. After the release the ingress drops beats up to and
       including the next ``tlast``, the core runs on the default set, asks
       the ring domain for the committed set, and activates it at the next
       strobe. The ring and its registers are unaffected.
   * - ``rst_ring_n`` alone
     - Shadow and committed registers return to their reset values. Frames
       for other instances pass through. Frames for this instance are
       refused until the node is ready. The ring domain then sends the
       default set to the core, which activates it at the next strobe.
       Processing and the streams are unaffected.
   * - both
     - both of the above; the core activates the default set at the first
       strobe after both releases

The pass-through registers of the ring and the strobe take no reset, so a
reset of one instance never cuts the ring or the strobe of the instances
above it.

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both
are 1 and both clocks run at 10 ns. There are eight chains: chain 0 holds the
``clk_ring`` flip-flops and chains 1 to 7 the ``clk_core`` flip-flops.
``test_mode`` bypasses the reset synchronizers so that the reset pins control
the flip-flops directly.
