Release 1.1
===========

Release 1.1 is commit ``1e290c2``. ``make signoff`` ran from a clean clone
of it, with ``build/`` a link to an empty folder and the locked limits
beside the clone. The one command rebuilt release 1.0 from synthesis to its
ECO stage, applied the activation change (``make activation``), built the
views of both layouts, ran ``signoff run --record`` on both configurations
and every check of the project's own on both layouts. It started at
06:12:33 UTC and ended at 08:31:54 UTC on 2026-12-21, 139 minutes,
with the IR run of the column (below) beside it from 06:33 on, and exited
0.

Release 1.0 rebuilt
-------------------

The rebuilt release 1.0 database is the released one: its ``6_final.def``
has the sha256 ``93eccb15...`` of runs/release-1.0.rst. Its sign-off now
reads the hand-off GDS (``build/views/cfr.gds``), whose outline is drawn as
the L and which carries no DEF marker layer, so the GDS handed over is the
one that passed DRC and LVS:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 796 s
   PASS  mutants      2 of 2 items passed, 2940 s
   PASS  drc          3 of 3 items passed, 3097 s
           note: 86088 markers lie in 13 rules that stock blocks break too, and are not judged
   figures: ... power_mw=69.445 period_ns=0.941 setup_slack_ns=0.035856 hold_slack_ns=0.009062 ...
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks passed with the figures of release 1.0:

.. code-block:: text

   9 passed, 0 failed                       (floorplan and scan targets)
   CHECK place: PASS no unconstrained endpoint, 9 legal macros, supplies joined, no input to output path
   latest late arrival at slow: 326.9 ps ..., limit 350.0 ps
   check_views: PASS, every arc of the views matches a figure of the layout
   check_notch: PASS, notch 200.88 127.44 267.84 191.16 free in the LEF and the GDS
   CHECK scan: PASS 8 chains, 14280 flops, 18008 bits
   CHECK reset_x: PASS 0 unknown of 10238 samples
   CHECK slvt: PASS 5.40% SLVT (3305 of 61148 standard cells)
   CHECK column: PASS setup 530.7 ps (sym_strobe_out), hold 61.8 ps (ring_out_data[4])

The activation change
---------------------

The change's layout has the final DEF sha256 ``939d7a83...``, the same as a
run of ``make activation`` at 4 threads on the same release database before.
Its sign-off:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 572 s
           note: placement: frozen.except allows 109 changes
   PASS  slack        45 of 45 items passed, 787 s
   PASS  bench        16 of 16 items passed, 1359 s
   OPEN  equiv        5 of 6 items passed, 1770 s
           error registers: 64 of 14334 registers' next states are undecided: gen_tone[0].u_tone_gen.im_high[10], ... and 59 more [open: tool: ...]
   PASS  rtl          7 of 7 items passed, 2522 s
   PASS  gatesim      24 of 24 items passed, 2854 s
   PASS  ir           2 of 2 items passed, 3179 s
   PASS  mutants      2 of 2 items passed, 3768 s
   PASS  drc          3 of 3 items passed, 3892 s
           note: 87021 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=56438 ... cell_area_um2=9928.5 wire_length_um=5.0159e+05 power_mw=69.495
            period_ns=0.941 setup_slack_ns=0.035856 hold_slack_ns=0.006908 timed_endpoints=60520 ...
   SIGNOFF OPEN cfr_activation (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The one open item is the pending row of ``signoff/pending``, a fault of the
command: its ``equiv`` check cannot relate the multipliers of the
unchanged tone generators, which the routed netlist keeps from the release
synthesis, to those of the resynthesized patched netlist. No register
differs, and ``rtl`` and ``gatesim`` pass on the same layout
(runs/eco-activation.rst).

Its own checks:

.. code-block:: text

   CHECK pins: PASS 118 pins and 117 pin-order lines equal
   pin cases: pass
   latest late arrival at slow: 327.2 ps ..., limit 350.0 ps
   check_views: PASS, every arc of the views matches a figure of the layout
   check_notch: PASS, notch 200.88 127.44 267.84 191.16 free in the LEF and the GDS
   CHECK scan: PASS 8 chains, 14327 flops, 18281 bits
   CHECK reset_x: PASS 0 unknown of 10238 samples
   CHECK slvt: PASS 5.38% SLVT (3306 of 61454 standard cells)
   CHECK column: PASS setup 506.5 ps (sym_strobe_out), hold 61.5 ps (ring_out_data[4])

The views' largest gap is 0.7 ps at every corner. ``pin cases`` is the pin
check failing, as it must, on a copy of the LEF with one pin shape moved
and on a pin-order file with one layer changed.

IR drop at the 16 heights
-------------------------

``scripts/ir_column.py --config signoff/cfr_activation.toml`` (what
``make ir-column-activation`` runs) ran on the change's final DEF and GDS in
the clean clone, four heights side by side, from 06:33 to 08:26 UTC:

.. code-block:: text

     k  edge um VDD line um VSS line um   VDD %  VDD mV   VSS %  VSS mV power mW  ir
     0    0.000      43.200      21.600   1.551   10.90   0.482    3.38    69.49  pass
     1   18.360      24.840       3.240   0.707    4.95   0.597    4.18    69.49  pass
     2   36.720       6.480      28.080   0.660    4.62   0.575    4.03    69.49  pass
     3   11.880      31.320       9.720   0.816    5.71   0.463    3.24    69.49  pass
     4   30.240      12.960      34.560   0.682    4.77   1.030    7.21    69.49  pass
     5    5.400      37.800      16.200   1.246    8.72   0.485    3.39    69.49  pass
     6   23.760      19.440      41.040   0.715    5.00   1.452   10.20    69.49  pass
     7   42.120       1.080      22.680   0.720    5.04   0.477    3.34    69.49  pass
     8   17.280      25.920       4.320   0.696    4.87   0.501    3.51    69.49  pass
     9   35.640       7.560      29.160   0.661    4.63   0.636    4.45    69.49  pass
    10   10.800      32.400      10.800   0.877    6.14   0.483    3.38    69.49  pass
    11   29.160      14.040      35.640   0.701    4.91   1.114    7.80    69.49  pass
    12    4.320      38.880      17.280   1.313    9.19   0.476    3.33    69.49  pass
    13   22.680      20.520      42.120   0.706    4.94   1.495   10.50    69.49  pass
    14   41.040       2.160      23.760   0.694    4.86   0.477    3.34    69.49  pass
    15   16.200      27.000       5.400   0.689    4.82   0.508    3.56    69.49  pass
   worst VDD: 1.551 % (10.90 mV, at most 2 %) at k = 0, VDD line 43.200 um, u_ifft.g_pair[2]...u_macro (162.184, 16.08)
   worst VSS: 1.495 % (10.50 mV, at most 2 %) at k = 13, VDD line 20.520 um, u_ifft.g_pair[2]...u_macro (162.184, 16.08)

Every height passes. Every drop equals that of release 1.0 to the printed
digit (runs/ir-column.rst), at 69.49 mW of power against 69.44 mW.

CI
--

``bash .ci/run`` on a clean clone of commit ``dd37275`` (the release commit
and the removal of an unused make target), with an empty ``HOME``, passed
all 14 steps in 19.5 minutes, with the clean run and the IR run loading the
machine beside it. On a clean clone of commit ``d264666`` (records and
README after it) with the machine otherwise idle, it passed all 14 steps in
14.4 minutes.
