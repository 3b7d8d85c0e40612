Checks added after release 2.3
==============================

Commits ``f316d2e`` to ``7336af1`` change no RTL, constraint or layout
script. They add checks to the benches and to ``make signoff``, and correct
documents. This record gives what each check found and the runs that were
made.

What was added
--------------

- ``tests/unit/activation_tb.sv`` checks the crossing's times of
  doc/interface.rst (Registers) at every case that reaches a row
  (runs/reset-faults.rst gives the figures). ``make unit-activation-cases``
  requires the check to fail on release 2.2's crossing, where the reload
  comes 3.8 to 4.6 ns after the release.
- ``tests/unit/column_tb.sv`` runs three timed column updates with one
  instance in core reset through both read passes (runs/reset-faults.rst).
  ``make unit-column-cases`` runs the bench on release 2.2's ring node and
  crossing, which fails in the update whose reset ends after the commits and
  nowhere else.
- ``make unit-loop`` runs the tone generator, peak finder and tone sum
  benches, which no target ran before: 14 passed. ``make unit-loop-cases``
  runs each on a copy of its unit altered in one line, and every run fails.
- ``scripts/check_reset_x.py --full``: the four-state run from unknown now
  also sends a normal symbol and lasts until it has left, judging the data
  of every beat that leaves (design review D8). The short run ended before
  any data had passed the IFFT: on a copy with the IFFT delay line's pointer
  left without its reset it passes, and the full run fails there with all
  3,276 data beats unknown (``make check-reset-x-cases``).

Sign-off run
------------

``make signoff`` on a clean clone of ``7336af1``, with ``build/`` empty, an
empty HOME and the locked limits beside it, ran from 15:55 to 16:47 UTC (52
minutes) and exited 0. The layout inputs are those of release 2.3, and the
final DEF sha256 a760642c is the release's.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2386 s
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK reset_x: PASS 0 unknown of 10238 samples
   CHECK reset_x: PASS 0 unknown of 259669 samples
   CHECK reset_x: PASS 0 unknown of 10238 samples
   CHECK reset_x: PASS 0 unknown of 259669 samples

The four lines are the RTL and the final netlist, short and full, in the
order of ``make check-reset-x``. In the full run the symbol left 36,861
cycles after its last beat went in, on both. ``unit-loop`` passed 14 of 14
in the same run, and every other own check passed with the figures of
release 2.3 (runs/release-2.3.rst): setup 32.7 ps, hold 10.0 ps, power
39.42 mW, 926 gates on ``scan_en``, 201 listed ungated bits, equivalence of
the routed netlist with the RTL.

The same build's global routing was mapped (runs/route-pinch.rst, Release
2.3).

CI
--

``bash .ci/run`` on a clean clone of ``ac1515c``, with an empty HOME,
passed 20 of 20 steps in 23 minutes (15:31 to 15:55 UTC). On a clean clone
of ``0677388``, with the column cases and the reset-x step added, it passed
21 of 21 in 18 minutes (16:57 to 17:15 UTC).

Not traced
----------

``u_strobe.strobe_count`` stays ungated. In the synthesized netlist each
bit's next-state logic has a form of its own (bit 0 selects on the strobe
directly, the others on the carry of the bits below), which fits one enable
per bit, so a set of one bit under the 2-bit minimum. The synthesis's note
counts 18 bits in small sets and does not name them, and why release 2.1
gave the word one gate was not found.
