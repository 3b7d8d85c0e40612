Release 1.2
===========

Release 1.2 is commit ``5ed98b9``. ``make signoff`` ran from a clean clone
of it, with ``build/`` a link to an empty folder and the locked limits
beside the clone, on a machine whose build caches were empty. The one
command rebuilt release 1.0 from synthesis to its ECO stage, ran the release
synthesis again with its recorded choices (``make eco-choices``),
synthesized the patched copy following them (``make eco-synth``), spliced
the activation change into the release database (``make activation``),
built the views of both layouts, ran ``signoff run --record`` on both
configurations and every check of the project's own on both layouts, the
change's own equivalence run included. It started at 14:06:22 UTC and
ended at 16:06:00 UTC on 2026-12-21, 120 minutes (7,178 s), with the IR run
of the column (below) beside it from 14:26 on, and exited 0.

Release 1.0 rebuilt
-------------------

The rebuilt release 1.0 database is the released one: its ``6_final.def``
has the sha256 ``93eccb15...`` of runs/release-1.0.rst, and the release
synthesis run that also records its choices wrote the released netlist byte
for byte (``cmp`` in ``make eco-choices``). Its sign-off:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1919 s
           note: not a full proof: 1050 of 44741 compare points rest on 20000 random cycles (gen_tone[0].u_tone_gen.im_high[10], ...)
   PASS  drc          3 of 3 items passed, 2956 s
           note: 86088 markers lie in 13 rules that stock blocks break too, and are not judged
   figures: ... synth_cells=56277 ... cell_area_um2=9890.7 wire_length_um=4.9602e+05 power_mw=69.445
            period_ns=0.941 setup_slack_ns=0.035856 hold_slack_ns=0.009062 timed_endpoints=60330 ...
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

The views' largest gap is 0.7 ps (slow and typical corners, 458 arcs each), as before.

The activation change
---------------------

``make eco-choices`` wrote the release run's choices and compared its
netlist with the released one (``cmp``, equal). ``make eco-synth`` built the
patched copy following them: 205 of 228 operators as recorded, 56,472 cells
of which 14,331 registers, and the clock met by the synthesis' estimate with
0 ps to spare (its lines are in tools/README.rst).

The splice from that netlist gave the final DEF sha256 ``94ae5049...``, the
same as the splice recorded in runs/eco-activation.rst (Input ports keep
their buffers). Its sign-off:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 496 s
           note: placement: frozen.except allows 109 changes
   PASS  electrical   13 of 13 items passed, 517 s
   PASS  slack        45 of 45 items passed, 534 s
   PASS  bench        16 of 16 items passed, 772 s
   PASS  lvs          7 of 7 items passed, 816 s
   OPEN  equiv        5 of 6 items passed, 1205 s
           error registers: 64 of 14334 registers' next states are undecided: gen_tone[0].u_tone_gen.im_high[10], ...
           and 59 more [open: 64 registers of gen_tone[0] (the product sums im_high, im_low, re_high, re_low, bits 3 to 18) ...]
   PASS  gatesim      24 of 24 items passed, 2014 s
   PASS  ir           2 of 2 items passed, 2137 s
   PASS  rtl          7 of 7 items passed, 2178 s
           note: not a full proof: 1053 of 44882 compare points rest on 20000 random cycles (gen_tone[0].u_tone_gen.im_high[10], ...)
   PASS  mutants      2 of 2 items passed, 2712 s
   PASS  drc          3 of 3 items passed, 2790 s
           note: 86608 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... synth_cells=56463 ... cell_area_um2=9928 wire_length_um=5.0104e+05 power_mw=69.493
            period_ns=0.941 setup_slack_ns=0.035856 hold_slack_ns=0.009062 timed_endpoints=60520 ...
   SIGNOFF OPEN cfr_activation (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table held ports, pins, pin order, outline and placement
with no change (the 109 swept cells under ``except``); the goals held
``cells_moved`` and ``cells_resized`` at 0, with ``cells_added`` 407,
``cells_removed`` 109 and ``nets_rerouted`` 900 (898 on the first release
1.2 splice, 932 on release 1.1).

The one open item is the row ``cfr_activation:equiv:registers`` of
``signoff/pending``, a plain open item and not a fault of the command: the
same 64 registers as in both tries of runs/equiv-choices.rst. The worst hold
slack is 9.1 ps at FF in both modes, on the path of release 1.0
(``gen_tone[0].u_tone_gen.coefficient_im[6]`` to ``coefficient_im[10]``);
the path that fell to 6.9 ps on release 1.1, from
``u_grid_buffer.macro_write_data[3][244]`` to ``wd_in[244]`` of
``gen_macro[3]``, has 39.5 ps at FF in both modes, as on release 1.0
(runs/eco-activation.rst, Release 1.2).

Its own checks:

.. code-block:: text

   CHECK pins: PASS 118 pins and 117 pin-order lines equal
   pin cases: pass
   latest late arrival at slow: 327.1 ps ..., limit 350.0 ps
   check_views: PASS, every arc of the views matches a figure of the layout
   check_notch: PASS, notch 200.88 127.44 267.84 191.16 free in the LEF and the GDS
   CHECK scan: PASS 8 chains, 14327 flops, 18281 bits
   CHECK reset_x: PASS 0 unknown of 10238 samples
   CHECK slvt: PASS 5.38% SLVT (3306 of 61446 standard cells)
   CHECK column: PASS setup 486.7 ps (sym_strobe_out), hold 62.2 ps (ring_out_data[4])

The views' largest gap is 0.7 ps. The project's own equivalence run
(``make equiv-activation``, between the pin cases and the insertion check)
proved the routed netlist equal to the patched RTL in about one minute
(16:04:15 to 16:05:14 UTC); its verdict line is in tools/README.rst. ``pin cases`` is the pin
check failing, as it must, on a copy of the LEF with one pin shape moved and
on a pin-order file with one layer changed.

The column's strobe setup is 486.7 ps, against 530.7 ps on release 1.0 and
506.5 ps on release 1.1. ``strobe_out``'s register output net (``_014204_``)
drives the output inverter towards ``sym_strobe_out`` and, since release
1.1, two cells of the change's cones (an ``INVx1`` and an ``AND5x1``) as
well. To trace the step from release 1.1, ``make activation`` was run again
at commit ``1e290c2`` (4 threads, on a copy of this run's release 1.0
build): it gave release 1.1's final DEF, sha256 ``939d7a83...``, in
147 s. The net's loads are the same in both releases; its routed wire is
not, as the splice places the two cone cells otherwise:

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed wire of ``_014204_``
     - Cone inverter at
     - Cone ``AND5x1`` at
   * - release 1.0
     - 30.4 um
     -
     -
   * - release 1.1
     - 42.5 um
     - (92.72, 63.18)
     - (90.40, 71.82)
   * - release 1.2
     - 50.1 um
     - (89.32, 63.72)
     - (90.34, 76.41)

The extra wire and its load on the register's output slow the path to
``sym_strobe_out``. The margin against the limit of 0 ps stays large, and
no change was made for it.

IR drop at the 16 heights
-------------------------

``make ir-column-activation`` ran in a second checkout of commit
``5ed98b9`` on a copy of the clean clone's build folder (the final DEF
above), four heights side by side, from 14:26 to 15:54 UTC (5,254 s), beside
the clean run:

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

Every height passes, and every drop equals that of releases 1.0 and 1.1 to
the printed digit. At the committed feed points the sign-off's ``ir`` gave
1.56% (VSS) and 0.72% (VDD) on both layouts.

A second clean run
------------------

``make signoff`` ran again from a clean clone of commit ``021df73`` (the
release commit, records, README and the move of the like build's count
pattern into ``tools/eco.mk``), with ``build/`` empty and the locked limits
beside it, from 16:15:29 to 18:06:58 UTC (111 minutes, with CI beside it for
its first 13 minutes), and exited 0. Both final DEFs have the sha256s above
(``93eccb15...`` and ``94ae5049...``), the patched netlist and every view
of both sets are the same files byte for byte but for the GDS files, which
differ only in the library and structure date fields, and the manifests,
which name their commit; and both sign-offs gave the same
verdicts (``SIGNOFF PASS cfr: 28 passed``; ``SIGNOFF OPEN cfr_activation``,
28 passed, ``equiv`` open on the same 64 registers) with the same figures, so
``--record`` left ``runs/signoff.csv`` as it was. Every own check passed
with the same figures, and ``make equiv-activation`` again ended with
exit 0.

CI
--

``bash .ci/run`` on a clean clone of commit ``021df73`` (records, README and
the move of the like build's count pattern into ``tools/eco.mk`` after the
release commit), with an empty ``HOME``, passed all 15 steps in 12.8 minutes
(768 s, ended 16:28 UTC), with a second clean run of ``make signoff``
loading the machine beside it. The steps include the patched copy's source,
function and unit benches (``activation-source``, ``activation-function``,
``activation-units``) and the release synthesis run again with its recorded
choices (``activation-choices``).

On a clean clone of commit ``ce79c58`` (the records of the second clean
run), with an empty ``HOME`` and the machine otherwise idle, it passed all
15 steps in 11.9 minutes (715 s, ended 18:20 UTC).
