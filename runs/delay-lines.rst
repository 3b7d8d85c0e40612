The IFFT's short delay lines as circular buffers
================================================

Release 2.1 kept the IFFT's feedback lines of 63, 31, 15, 7, 3 and 1 words
as shift registers: 2,880 flip-flops, every word moving in every cycle
that the IFFT runs, 4.38 mW of the flip-flops' 12.79 mW on the power
workload. Release 2.2 makes each line of 3 words and more a circular buffer
(:doc:`../doc/specification`, Delay-line words). A pointer reset with the
unit counts through the line, one word is written in each running cycle
behind its own gate on the pair's free clock, and the word under the
pointer is read through an AND-OR multiplexer on the same decode. The line
of one word stays a register, and every line keeps its length, so the
IFFT's latency does not change (throughput 36,862 and latency 36,861 cycles
in the testbench, as before).

Unit power
----------

``make line-power`` (``tools/line_power.sh``) synthesizes each line alone
in both forms at SS, runs its netlist for 20,000 cycles with random data,
the line running in 86.5% of the cycles as on the workload, and reports
power at TT on that activity. Figures in uW. The clock tree's share is
taken at 0.740 uW a femtofarad of clock pin, release 2.1's tree power over
its clock pin load (6.22 mW for 8,402 fF).

.. list-table::
   :header-rows: 1

   * - Length
     - Shift register cells, flops
     - Circular buffer cells, flops, gates
     - Shift register power with tree share
     - Circular buffer power with tree share
     - Saved
   * - 1
     - 48, 24
     - the same register
     - 53.5
     - 53.5
     - 0
   * - 3
     - 144, 72
     - 136, 74, 3
     - 160.4
     - 99.5
     - 60.9 (38%)
   * - 7
     - 336, 168
     - 302, 171, 7
     - 374.3
     - 145.6
     - 228.7 (61%)
   * - 15
     - 720, 360
     - 622, 364, 15
     - 802.1
     - 226.7
     - 575.4 (72%)
   * - 31
     - 1,488, 744
     - 1,230, 749, 31
     - 1,657.3
     - 362.7
     - 1,294.6 (78%)
   * - 63
     - 3,024, 1,512
     - 2,484, 1,518, 63
     - 3,366.9
     - 628.2
     - 2,738.7 (81%)

Every line of 3 words and more saves, the shortest by 38%, so all five
are converted. A word's gate loads the clock 4.6 times as much as a
flip-flop (2.27 against 0.49 fF), and the gates are clocked in every cycle,
idle ones included, but at 3 words the buffer still puts 7.8 fF on the
tree against the shift register's 35.3 fF. The shift register needed an
inverter behind each flip-flop, whose library cell has only an inverted
output, so the buffer also has fewer cells. Random data in every running
cycle is harder on the shift register than the workload: its six lines take
5.36 mW here against 4.38 mW in release 2.1's sign-off.

The read path at SS, without wires, is 340 to 518 ps from the pointer to
the line's output, against 67.5 ps from the shift register's last word. In
the release layout the read paths from the pointers keep at least 39.5 ps
of setup slack at SS (from ``pointer[3]`` of the 31-word line), read by
``report_checks`` slacks on the routed database with the views' slow SPEF.
In the sign-off of an earlier development build (final DEF 16ca372f) the
same paths kept 56.4 ps. No read register was needed.

In the layout
-------------

The sign-off of the release run (``make signoff`` on commit ``f860cc1``,
final DEF sha256 4a59f513, SIGNOFF PASS) gives these figures from
``power/instances.tsv`` on the workload at TT, in mW. Release 2.1's are from
its clean run.

.. list-table::
   :header-rows: 1

   * - Line
     - Release 2.1, flip-flops
     - Release 2.2, cells of the line
     - Release 2.2, word gates
   * - 63 words (pair 2)
     - 2.293
     - 0.248
     - 0.032
   * - 31 words (pair 3)
     - 1.130
     - 0.144
     - 0.017
   * - 15 words (pair 3)
     - 0.549
     - 0.091
     - 0.010
   * - 7 words (pair 4)
     - 0.258
     - 0.067
     - 0.007
   * - 3 words (pair 4)
     - 0.113
     - 0.049
     - 0.004

The five lines take 0.67 mW against 4.34 mW. The flip-flops of the whole
block fall from 12.79 to 9.07 mW, the clock tree from 6.22 to 5.38 mW and
the total from 44.02 to 39.46 mW (``scripts/power_groups.py``). On the
routed database with the views' SPEF, the 119 word gates' enables have
362.0 ps of setup slack at SS, and the word registers' least hold slack is
18.2 ps on ``D`` and 10.9 ps on ``SI`` at FF.

Proofs
------

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
     - Result
   * - ``make formal-delay``
     - each line of 3, 7, 15, 31 and 63 words against release 2.1's shift
       register (taken from commit 2901091 at run time), with the words'
       gates and the pair's gate modelled as cells, free inputs and any
       start state: the outputs are equal in every cycle from the line
       length's running edges after a reset
     - proved by k-induction at every length (71 s in all)
   * - ``make formal-delay-cases``
     - the same property on altered copies at 3, 7 and 15 words: read one
       word ahead, word 1 written at pointer 2, pointer wrapping at a power
       of two, pointer without reset
     - a counterexample for each of the first three, the last proves (its
       delay does not depend on the pointer's start)
   * - ``make unit-lockstep``, delay bench
     - every line from 1 to 2,047 words beside release 2.1's, on a gated
       clock with pauses and resets at any phase: the lines of words in
       every cycle from one line length after each reset, the longer lines
       in every cycle
     - 0 mismatches in 3 seeds
   * - ``make unit-lockstep``, IFFT bench
     - the IFFT beside release 2.1's with pauses in ``active`` and a reset
       in mid-frame: ``out_valid`` in every cycle, the data outputs while it
       is high
     - 0 mismatches in 3 seeds; the stale words differ while ``out_valid``
       is low in 176 to 185 cycles a run, as expected
   * - ``make unit-lockstep-cases``
     - five altered copies of the delay line (read ahead, pointer without
       reset, word gate on the wrong pointer value, word gate without the
       pair's enable, pointer wrapping at a power of two) beside the four
       of the memory wrappers
     - each fails the delay bench on all five lines of words and the IFFT
       bench
   * - ``make check-reset-x``
     - the four-state reset check on the RTL and the final netlist, words
       without reset
     - 0 unknown control outputs
   * - equivalence
     - each netlist against the new RTL
     - equivalent
   * - testbench
     - the locked top-level testbench on the RTL and the netlists
     - passes

The four-state benches catch a pointer without reset only by its unknown
start. A two-state run from a random state would not, and the formal check
proves it, because the pointer reaches its range at the first reset edge
whatever it held.

The change was reviewed before the layout by a reader who had only the
requirements and the plan of the change. The findings and the test or run
that answers each are in :doc:`../doc/design_review`, Review of the
delay-line change.

What stays
----------

The power figures rest on zero-delay activity, so glitches in the decode and
the AND-OR multiplexer are not counted. The word gates' test enables
stuck at 1 cannot be detected by stuck-at patterns, and the project has no
pattern generation to count them.
