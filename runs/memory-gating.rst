Memory clock gating and the registers that hold
================================================

Release 2.0 drew 65.6 mW on the power workload at TT. Its power report put
38.1 mW in the memories, of which 28.9 mW was internal power at their 11
clock pins, charged by the views at every clock edge whatever ``ce_in``
says, while the grid memories are accessed in 3.2% of the cycles and the
IFFT's register files every other cycle. Release 2.1 gates each memory clock
by its own access, loads the memories' output registers only after a read,
and gates the registers whose synchronous reset overrides their enable
(:doc:`../doc/specification`, Clock gating). The figures below are from the
development build at commit ``1274f95`` and its sign-off run, whose layout
the release run rebuilds (runs/release-2.1.rst).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Reason in release 2.0's power report
     - Proved equal to release 2.0 by
   * - ``cfr_sram_*`` (five wrappers)
     - macro clock behind ``cfr_clock_gate`` on the access enable, each
       register file port apart; output register loads only after a read
     - memory clock pins 28.9 mW; output registers 1,456 flip-flops, 2.0 mW
     - the lockstep benches below, through the units that hold them
   * - ``cfr_grid_buffer``
     - ``scan_en`` to the wrappers
     - (the four grid memories, 12.0 mW)
     - ``make unit-lockstep``, grid bench
   * - ``cfr_ifft_ram_delay``, ``cfr_ifft_delay``
     - ``scan_en``, the free clock and the pair's enable to the wrappers
     - (the IFFT memories, 15.5 mW)
     - ``make unit-lockstep``, delay bench at 127, 255, 511, 1,023 and
       2,047 words
   * - ``cfr_ifft_stage``, ``cfr_ifft_pair``
     - the same three signals passed down
     - as above
     - ``make unit-lockstep``, IFFT bench
   * - ``cfr``
     - ``scan_en`` to the grid buffer
     - as above
     - the testbench, and the netlists' equivalence with the RTL
   * - synthesis constraints (``flow/synth_sdc.py``)
     - ``test_mode`` timed on ``clk_core``, reset ports' bound left out, so
       synthesis gates the enables behind a synchronous reset
     - 626 bits ungated, about 0.5 mW
     - no RTL change; ``make equiv-final`` proves the routed netlist equal to
       the RTL

No unit keeps the meaning of all its registers (the output registers hold,
the macro clock pins see fewer edges), so equivalence could not pair them
with release 2.0's, and the lockstep benches compare the units instead.
``tests/unit/run_lockstep.sh`` takes release 2.0's files from commit
``19a3bf3``, renames their modules and runs both units on the same random
traffic with resets in mid-traffic, comparing every output every cycle. A
bit that is unknown in release 2.0 is free (its memory models leave the
read port unknown after a write); every other bit must match and be known.

.. list-table::
   :header-rows: 1

   * - Bench
     - Cycles compared (seeds 1, 2, 3)
     - Mismatches
     - Cycles where release 2.0 is unknown
   * - grid buffer
     - 40,060, 40,016, 40,044
     - 0
     - none
   * - delay lines, each of five lengths
     - 30,000 each
     - 0
     - 50 (511 words) and 68 (1,023 words) after resets, where release 2.0
       loads its output register after a write
   * - IFFT
     - 22,621, 23,255, 21,604
     - 0
     - about 2,300 after the reset in mid-frame, all with ``out_valid`` low

``make unit-lockstep-cases`` runs them on four altered copies of the RTL
and requires each to fail: the output register loading on a write (39,030
mismatches in the grid bench, seed 1), the gate enables inverted, bit 0 of
every read word inverted, and the IFFT memories' gates ignoring the pair's
enable (15,580 mismatches in the IFFT bench). The delay lines read and
write the register files in the same cycles, so these benches cannot tell
the read gate from the write gate. A copy with the two swapped failed the
register file bench (``make unit-regfile``, 0 of 2 passed on each seed),
once by hand.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - gates from enables
     - 692
     - 767
   * - RTL gates
     - 11
     - 22 (11 in the memory wrappers)
   * - enable bits behind a gate from an enable
     - 4,554 of 5,181
     - 6,446 of 6,637
   * - registers
     - 14,331
     - 14,340 (nine ``read_done``)
   * - cells
     - 50,569
     - 50,462
   * - estimated slack at 941 ps
     - 11 ps
     - 6 ps

The memories' output registers add 1,456 enable bits. The folded resets
add 436 bits of configuration words, counters and flags.

Ungated words
~~~~~~~~~~~~~

Synthesis gates an enable only where every term of it is a timed path of
the registers' clock on no timing exception. The synchronous resets come
from ``cfr_reset_sync``, whose test bypass reads ``test_mode`` and the
reset port. In release 2.0 ``test_mode`` had no arrival (only its case
analysis) and the reset ports carried ``set_max_delay``, and either alone
kept every reset-over-enable register on its multiplexer: a synthesis of
the block without the bound, or with ``test_mode`` timed, left the same
words; with both it gated them. On a small design with the same
synchronizer, a bound to the synchronizers' clear pins only, through the
bypass input, or to every asynchronous pin, kept the gates out as well.

191 bits in 43 words stay ungated, each listed with its reason in
``tests/cases/clock_gates/ungated.txt``:

.. list-table::
   :header-rows: 1

   * - Words
     - Bits
     - Reason
   * - ``clk_ring`` words of ``u_ring_node`` and ``u_config_sync``
       (``committed``, the shadow set, the ring status copies), 13 words
     - 146
     - their reset passes the ring reset's bypass, whose ``test_mode`` is
       timed on ``clk_core``. Timed on ``clk_ring`` instead, the ring words
       were gated and the core words not; timed on both, none was.
   * - ``u_ring_node.ready``
     - 1
     - ``clk_ring``, no reset; kept by synthesis also with a 1-bit minimum,
       cause not traced
   * - core flags, pointers and status bits (``u_cancel.running``,
       ``u_egress``'s read pointer and output flags,
       ``u_peak_finder.peak_valid`` and others), 27 words
     - 41
     - kept by synthesis also in a trial with a 1-bit minimum. Six words
       read their own value in their enable or load with one that does; the
       others are not traced further.
   * - ``u_ifft.pending``, ``u_sequencer.slot_index``
     - 3
     - a set smaller than synthesis gates; a 1-bit minimum gated them

The ring words run at 125 MHz, an eighth of the core rate, so the words
left cost about 0.1 mW of clock-pin power.

Clock tree
----------

Every memory clock pin now sits behind its own gate. The gate's clock pin
leaves the tree while it is built and then gets a leaf of its own beside
the nearest leaf of its clock, which moves up the tree one level at a time
while the memory's inputs miss hold and the memory and the gate's enable
keep 60 ps of setup (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``).

Two builds failed on the way.

.. list-table::
   :header-rows: 1

   * - Build
     - What went wrong
     - Figure
   * - IFFT memories' gates behind the pair gates
     - their leaves cannot move above the pair gate, so the macro clock stays
       late against the registers that feed it
     - hold at their inputs -53.7 ps after the moves, 1,980 hold buffers at
       CTS and 830 at routing
   * - gates on the free clock, their clock pins tied onto upper tree nets
       directly
     - each move hung the wire to the gate on a trunk net
     - latest late arrival at SS 382.0 ps, 4,354 sinks over 350 ps
   * - release 2.1: a leaf for each gate, placed beside the cell it joins on
       the upper net
     - none
     - latest late arrival at SS 304.8 ps

The leaves of the final tree:

.. list-table::
   :header-rows: 1

   * - Memory clock pin
     - Levels up
     - Arrival at the tree's end
     - Hold slack after the moves
   * - grid memories 0 to 3
     - 4, 4, 5, 4
     - 317.6 to 325.9 ps -> 218.0 to 252.6 ps
     - 2.1 to 18.0 ps
   * - IFFT 256x256, 256x128, 256x64
     - 4, 5, 1
     - 352.8, 394.0, 263.5 ps -> 234.3, 263.0, 232.9 ps
     - 4.2, -13.4, 11.9 ps
   * - register file 128x64, write and read
     - 4, 2
     - 303.5, 304.0 ps -> 179.2, 253.4 ps
     - -19.0, 12.7 ps
   * - register file 64x64, write and read
     - 0, 0
     - 236.7, 236.1 ps
     - 24.3 ps

The two that still miss stop at the tree's root and leave hold buffers to
the repair.

Insertion at SS on the routed block (``make check-layout``, late arrivals,
grouped by ``scripts/insertion_branches.py``):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Gates on the clock path
     - Count
     - Least
     - Mean
     - Latest
   * - memory clock pins
     - memory gate
     - 11
     - 162.2 ps
     - 220.8 ps
     - 245.9 ps
   * - registers
     - none
     - 1,066
     - 268.4 ps
     - 280.8 ps
     - 296.9 ps
   * - registers
     - unit gate
     - 6,652
     - 268.1 ps
     - 276.7 ps
     - 282.2 ps
   * - registers
     - register gate
     - 4,334
     - 267.3 ps
     - 287.0 ps
     - 304.8 ps
   * - registers
     - unit gate and register gate
     - 2,048
     - 270.8 ps
     - 281.5 ps
     - 299.8 ps

Hold buffers put in by the repairs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.0
     - Release 2.1
   * - placement
     - 100
     - 48
   * - clock tree
     - 613
     - 804
   * - global routing
     - 448
     - 863
   * - repairs on the routed layout
     - 299
     - 150
   * - total
     - 1,460
     - 1,865

Most of the repair at the clock tree and at routing is on scan inputs in
shift mode. The folded resets, the output registers and the memories add
104 gates, so the chains cross more gated branches of different arrival.

Gate timing on the routed block (``make report-gates``): every gate's
enable 92.7 ps of setup at SS (168.5 ps in release 2.0) and 51.6 ps of hold
at FF; the memory gates' enables 205.6 ps of setup at SS and 144.4 ps of
hold at FF; the memories' inputs 18.1 ps of hold at FF.

Power
-----

The sign-off's power check on the workload at TT, release 2.0's clean run
against the development build of release 2.1 (``scripts/power_groups.py``;
the memories' group adds the 8.0 mW that the configuration models for
them):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0
     - Release 2.1
   * - flip-flops
     - 14.94 mW
     - 12.79 mW
   * - clock gates
     - 0.37 mW (754)
     - 0.49 mW (858)
   * - clock tree buffers
     - 6.86 mW
     - 6.22 mW
   * - logic and other buffers
     - 5.39 mW
     - 5.56 mW
   * - memories (views and model)
     - 38.08 mW
     - 18.96 mW
   * - total
     - 65.64 mW
     - 44.02 mW

By unit (``scripts/power_groups.py --units``; the top level holds the clock
tree, fill, spares and port buffers):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0
     - Release 2.1
   * - ``u_ifft``
     - 28.50 mW
     - 20.14 mW
   * - ``u_grid_buffer``
     - 13.45 mW
     - 1.08 mW
   * - top level
     - 12.58 mW
     - 12.18 mW
   * - memories' modelled power
     - 8.00 mW
     - 8.00 mW
   * - ``gen_tone[0]``, ``gen_tone[1]``
     - 0.92 mW
     - 0.78 mW
   * - ``u_cancel``
     - 0.65 mW
     - 0.63 mW
   * - ``u_excess``
     - 0.32 mW
     - 0.24 mW
   * - ``u_config_sync``, ``u_strobe``, ``u_sequencer``, ``u_ingress``,
       ``u_egress``
     - 0.64 mW
     - 0.39 mW
   * - the other units
     - 0.58 mW
     - 0.58 mW

By memory, from the views alone. The rate is the memory clock pin's
transitions in the activity file of the power check, against those of
``clk_core``:

.. list-table::
   :header-rows: 1

   * - Memory
     - Release 2.0
     - Rate
     - Release 2.1
     - Rate
   * - grid memories 0 to 3, each
     - 2.99 mW
     - 100%
     - 0.23 mW
     - 3.2%
   * - IFFT 256x256 (2,047-word line)
     - 2.62 mW
     - 86.6%
     - 0.77 mW
     - 21.6%
   * - IFFT 256x128 (1,023 words)
     - 2.64 mW
     - 86.6%
     - 1.40 mW
     - 43.3%
   * - IFFT 256x64 (511 words)
     - 2.62 mW
     - 86.6%
     - 2.62 mW
     - 86.5%
   * - register file 128x64 (255 words), both ports
     - 5.11 mW
     - 86.6% each
     - 2.63 mW
     - 43.3% each
   * - register file 64x64 (127 words), both ports
     - 5.11 mW
     - 86.6% each
     - 2.63 mW
     - 43.3% each

The rates are those of the accesses: a grid memory is accessed in 3.2% of
the cycles, and an IFFT line of 2^k slots a row writes and reads once in
2^k cycles while the IFFT runs (87% of the cycles). The 511-word line has
two slots a row and is accessed in every running cycle, so its gate saves
nothing. The memory figures are estimates on these views (:doc:`../doc/specification`,
Memory gates).

The memories' output registers, 1,456 flip-flops, went from 1.98 to 0.26
mW, and the nine ``read_done`` flip-flops add 0.02 mW. The folded resets
moved the configuration words from ``u_config_sync``, ``u_strobe`` and
``u_sequencer`` behind gates. The IFFT's delay lines in flip-flops draw
4.38 mW as before (below).

The goal of 48.0 mW is met on the first attempt, so no further attempt
was made.

Closure
-------

The development build's sign-off (``make signoff``, SIGNOFF PASS, 28
passed) and its own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup slack, SS, func
     - 33.5 ps
     - 91.6 ps
   * - hold slack, FF
     - 9.7 ps
     - 9.6 ps
   * - latest insertion at SS
     - 304.2 ps
     - 304.8 ps
   * - SLVT share
     - 7.42%
     - 10.39%
   * - routed cells
     - 56,688
     - 56,605
   * - static IR drop, committed feed points
     - 1.55%
     - 0.94%
   * - column strobe setup, ring hold
     - 541.8 ps, 57.1 ps
     - 530.7 ps, 51.9 ps
   * - scan
     - 8 chains, 14,327 flip-flops
     - 8 chains, 14,336 flip-flops
   * - DRC stock markers
     - 86,370
     - 87,701

The worst setup paths at SS are still the IFFT rotators' sine products
(``u_ifft.g_pair[4]...u_rotator.re_sine_high[16]``, 91.6 ps), followed by
``s_axis_tlast`` into a gate's enable through the ingress (94.8 ps) and the
tone generators' products (97.0 ps). The new gates cost no setup there.
Why the rotators gained 58 ps over release 2.0 was not traced, and neither
was the rise of the SLVT share. The IR drop fell with the power.

Mutants
-------

The sign-off's draw on the development build caught 28 of 30 mutants and
19 of 20 of the control draw (``build/signoff/cfr/mutants/mutants.csv``).
The survivors, and one set aside, are all in the memory wrappers:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Verdict
     - Why no port shows it
   * - ``u_grid_buffer.gen_macro[0].u_sram.read_done`` stuck at 1
     - all
     - survived
     - the output register loads every cycle again, as in release 2.0, and
       is read only after a read
   * - the 128x64 register file's write gate enable stuck at 1
     - all
     - survived
     - the write clock runs every cycle, and ``wen_in`` low writes nothing
   * - the 256x128 line's ``read_done`` stuck at 1
     - control
     - survived
     - as the first
   * - ``u_grid_buffer.gen_macro[3]``'s gate enable stuck at 1
     - all
     - set aside by the sign-off
     - the macro is clocked every cycle, and ``ce_in`` low does nothing

Each costs power only. ``tests/unit/sram_tb.sv`` (``make unit-sram``)
drives the five wrappers, with and without a unit gate before them,
counts every rising edge at each macro clock pin against the accesses and
checks the held output word every cycle. ``make unit-sram-cases`` builds
each of the four as an altered copy of the RTL and requires the bench to
fail on it. It fails on all four, in both simulators (636 to 1,733 errors
on the altered wrapper, seed 1). Both targets run in CI.

Delay lines in flip-flops
-------------------------

The IFFT's delay lines under 64 words (63, 31, 15, 7, 3 and 1 words of 24
bits, 2,880 flip-flops) are shift registers, clocked and toggling every
cycle while the IFFT runs: 4.37 mW in release 2.0. A circular buffer would
clock one word a cycle behind a gate of its own, at the cost of a read
multiplexer of up to 63 words. It was not built. Its write pointer must be
reset, and after a reset in mid-traffic it reads the words in a new order
for one line length, while the shift register goes on giving each word
exactly its length later. The stage passes the line's word to its output in
those cycles (with ``out_valid`` low), so the required cycle-by-cycle
comparison with release 2.0 would fail. A pointer without reset stays
unknown in the four-state reset check. The lines stay as they are, and the
power goal is met without them.
