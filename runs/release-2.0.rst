Release 2.0
===========

Release 2.0 is commit ``19a3bf3``. ``make signoff`` ran from a clean clone
of it, with ``build/`` a link to an empty folder, the locked limits beside
the clone and an empty ``HOME``. The one command synthesized the RTL with
clock gating, built the layout through its ECO stage, wrote the views, ran
``signoff run --record`` and every check of the project's own. It started
at 21:31:19 UTC and ended at 22:28:16 UTC on 2026-12-21, 57 minutes, with
the IR runs of the column (below) beside it, and exited 0.

The final DEF has the sha256 ``18fee695...``, the same as the development
build of commit ``03b9b3a`` from which runs/clock-gating.rst takes its
figures, and the manifest of the views names the commit as clean.

Sign-off
--------

.. code-block:: text

   PASS  slack        45 of 45 items passed, 387 s
   PASS  equiv        6 of 6 items passed, 1000 s
   PASS  power        4 of 4 items passed, 1274 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          7 of 7 items passed, 2382 s
           note: not a full proof: 1054 of 44882 compare points rest on 20000 random cycles (gen_tone[0].u_tone_gen.im_high[10], ...)
   PASS  drc          3 of 3 items passed, 2587 s
           note: 86370 markers lie in 12 rules that stock blocks break too, and are not judged
   OPEN  goals        3 of 4 items passed, 0 s
   figures: bench_symbol_cycles=36862 bench_latency_cycles=36861 synth_cells=50560 die_area_um2=51200
            core_area_um2=50214 cell_area_um2=9614.9 wire_length_um=5.0186e+05 power_mw=65.635
            period_ns=0.941 setup_slack_ns=0.033466 hold_slack_ns=0.009651 timed_endpoints=62004 ...
   SIGNOFF OPEN cfr (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open item is the power goal of ``signoff/cfr.toml`` (65.6 mW against
65.0 mW), listed in ``signoff/pending`` (runs/clock-gating.rst, Power).
Every other check passed, crossings, equivalence with the synthesized
netlist and the RTL, gate-level simulation, IR drop, DRC and LVS included.
The mutant draw kept its two survivors of earlier releases (a unit gate's
test enable stuck at 1 and an inverted register file write clock), at
93.3% and 100% against the bars.

Own checks
----------

.. code-block:: text

   9 passed, 0 failed                       (floorplan and scan targets)
   CHECK place: PASS no unconstrained endpoint, 9 legal macros, supplies joined, no input to output path, 49 spare flip-flops unclocked
   check_insertion: PASS                    (latest late arrival at SS 304.2 ps, limit 350 ps)
   check_views: PASS, every arc of the views matches a figure of the layout   (largest gap 1.2 ps)
   check_notch: PASS, notch 200.88 127.44 267.84 191.16 free in the LEF and the GDS
   CHECK scan: PASS 8 chains, 14327 flops, 18009 bits
   CHECK reset_x: PASS 0 unknown of 10238 samples                  (RTL)
   CHECK reset_x: PASS 0 unknown of 10238 samples                  (final netlist)
   CHECK slvt: PASS 7.42% SLVT (4207 of 56688 standard cells)
   CHECK column: PASS setup 541.8 ps (sym_strobe_out), hold 57.1 ps (ring_out_data[0])
   CHECK pins: PASS 118 pins and 117 pin-order lines equal
   CHECK clock_gates: PASS 754 gates (743 inferred, 11 RTL) on scan_en, 14331 flip-flops, 4554 enable bits behind inferred gates of 2..32 flip-flops, 627 ungated in listed words
   spare cells: pass
   equivalence of the routed netlist with the RTL: EQUIVALENT
   enable setup worst slack 168.5 ps at SS, enable hold worst slack 60.1 ps at FF

The altered inputs of the pin, clock gate and spare cell checks each failed
as they must (``pin cases: pass``, ``clock gate cases: pass``).

Closure
-------

The routed block met timing without a setup repair after routing. The
final repair added 265 hold buffers in the functional mode and 34 in shift,
where ``scan_en`` is left free so that the gated flip-flops' shift paths are
timed too.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack
     - Hold slack
   * - placement (ideal clocks)
     - 26.5 ps
     - -13.6 ps
   * - clock tree, after repair
     - 22.0 ps
     - 5.6 ps
   * - routing
     - 26.8 ps
     - 0.5 ps
   * - after the final repair
     - 26.8 ps
     - 9.9 ps
   * - sign-off, SS and FF
     - 33.5 ps
     - 9.7 ps

Global routing left 344 tracks over on 326 gcell edges, and detailed
routing ended with no violation.

IR drop at the 16 heights
-------------------------

``scripts/ir_column.py``, the script behind ``make ir-column``, ran the
sign-off's power and IR checks once for each of the 16 heights of
doc/integration.rst, three runs of two threads side by side, from 21:33 to
23:10 UTC beside the clean run. It was started directly on the development
build of ``03b9b3a``, whose final DEF (``18fee695...``) is this run's. Every
height passes on both rails:

.. code-block:: text

     k  edge um VDD line um VSS line um   VDD %  VDD mV   VSS %  VSS mV power mW  ir
     0    0.000      43.200      21.600   1.542   10.80   0.553    3.87    65.64  pass
     6   23.760      19.440      41.040   0.643    4.50   1.444   10.10    65.64  pass
    13   22.680      20.520      42.120   0.635    4.44   1.486   10.40    65.64  pass
   worst VDD: 1.542 % (10.80 mV, at most 2 %) at k = 0, VDD line 43.200 um, u_ifft.g_pair[2]...u_sram.u_macro (162.184, 16.08)
   worst VSS: 1.486 % (10.40 mV, at most 2 %) at k = 13, VDD line 20.520 um, u_ifft.g_pair[2]...u_sram.u_macro (162.184, 16.08)

On the other 13 heights no rail exceeds 1.31%. Release 1.2's worst was
1.55% (VDD, instance 0).

CI
--

``bash .ci/run`` on a clean clone of ``19a3bf3`` with an empty ``HOME``
passed its 14 steps in 9.5 minutes (22:30 to 22:40 UTC), beside the IR runs:
the lock, design, bench, coverage and mutants, the four unit benches, the
flow through placement, the placed-design check, the clock gate check and
its altered inputs, the placed netlist's equivalence with the RTL,
``signoff run --early``, the floorplan check and scan shift. Again on
``2b08ac4`` (records after the release commit), on an idle machine: 14
passed in 10.2 minutes.

Not run
-------

``make check-column-cases`` and the unit benches did not run in this
command. CI runs the unit benches. The four-state reset check on the final
netlist is new in this release. It failed on the placed netlist while it
still judged ``scan_out``, which a chain's last functional flip-flop drives
unknown after the reset, and it shows ``scan_out`` without judging it now.
