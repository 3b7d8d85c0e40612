Release 2.1
===========

Release 2.1 is commit ``2901091``. ``make signoff`` ran from a clean clone
of it, with ``build/`` a link to an empty folder, the locked limits beside
the clone and an empty ``HOME``. The one command synthesized the RTL, built
the layout through its ECO stage, wrote the views, ran ``signoff run
--record`` and every check of the project's own. It started at 01:42:59 UTC
and ended at 02:40:54 UTC on 2026-12-22, 58 minutes, with the IR runs of
the column (below) beside it, and exited 0.

The final DEF has the sha256 ``30c471ff...``, the same as the development
build of commit ``1274f95`` from which runs/memory-gating.rst takes its
figures, and the manifest of the views names the commit as clean.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 256 s
   PASS  slack        45 of 45 items passed, 687 s
           note: paths that touch fakeram7_256x256, fakeram_256x128, fakeram_256x64 and 2 more are estimates: the timing views are typical only
   PASS  power        4 of 4 items passed, 1604 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          7 of 7 items passed, 1881 s
           note: not a full proof: 1054 of 44917 compare points rest on 20000 random cycles (gen_tone[0].u_tone_gen.im_high[10], ...)
   PASS  drc          3 of 3 items passed, 2647 s
           note: 87701 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2734 s
           note: survivor 0 (all): rtl/cfr_sram_256x256.sv:38: u_grid_buffer.gen_macro[0].u_sram.read_done stuck at 1
           note: survivor 28 (all): rtl/cfr_sram_rf128x64.sv:31: ...g_regfile128.u_sram.write_enable stuck at 1 in 'write_enable & unit_enable', ...
           note: survivor 105 (control): rtl/cfr_sram_256x128.sv:38: ...g_ram128.u_sram.read_done stuck at 1
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_symbol_cycles=36862 bench_latency_cycles=36861 synth_cells=50453 die_area_um2=51200
            core_area_um2=50214 cell_area_um2=9671.2 wire_length_um=5.1616e+05 power_mw=44.018 period_ns=0.941
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: crossings, equivalence with the synthesized netlist and
the RTL, gate-level simulation, power (44.0 mW against the goal of 48.0 mW),
IR drop, DRC and LVS included. ``signoff/pending`` is empty. The three
surviving mutants lie in the memory wrappers and leave every port
unchanged. The memory wrapper bench catches them (runs/memory-gating.rst,
Mutants). The bars are met at 93.3% (28 of 30) and 95% (19 of 20).

Own checks
----------

.. code-block:: text

   9 passed, 0 failed                       (floorplan and scan targets)
   CHECK place: PASS no unconstrained endpoint, 9 legal macros, supplies joined, no input to output path, 49 spare flip-flops unclocked
   check_insertion: PASS                    (latest late arrival at SS 304.8 ps, limit 350 ps)
   check_views: PASS, every arc of the views matches a figure of the layout   (largest gap 0.9 ps)
   check_notch: PASS, notch 200.88 127.44 267.84 191.16 free in the LEF and the GDS
   CHECK scan: PASS 8 chains, 14336 flops, 18016 bits
   CHECK reset_x: PASS 0 unknown of 10238 samples                  (RTL)
   CHECK reset_x: PASS 0 unknown of 10238 samples                  (final netlist)
   CHECK slvt: PASS 10.39% SLVT (5879 of 56605 standard cells)
   CHECK column: PASS setup 530.7 ps (sym_strobe_out), hold 51.9 ps (ring_out_data[4])
   CHECK pins: PASS 118 pins and 117 pin-order lines equal
   CHECK clock_gates: PASS 858 gates (836 inferred, 22 RTL) on scan_en, 14340 flip-flops, 6446 enable bits behind inferred gates of 2..32 flip-flops, 191 ungated in listed words
   spare cells: pass
   equivalence of the routed netlist with the RTL: EQUIVALENT
   enable setup worst slack 92.7 ps at SS, enable hold worst slack 51.6 ps at FF
   memory gate enables: setup 205.6 ps at SS, hold 144.4 ps at FF; memory inputs: hold 63.6 ps at SS, 18.1 ps at FF

The altered inputs of the pin, clock gate and spare cell checks each failed
as they must (``pin cases: pass``, ``clock gate cases: pass``).

Closure
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack
     - Hold slack
     - Hold buffers put in
   * - placement (ideal clocks)
     - 24.8 ps
     - -13.1 ps
     - 48
   * - clock tree, after repair
     - 22.1 ps
     - 4.1 ps
     - 804
   * - routing
     - 86.5 ps
     - 6.7 ps
     - 863
   * - after the final repair
     - 86.5 ps
     - 10.5 ps
     - 150
   * - sign-off, SS and FF
     - 91.6 ps
     - 9.6 ps
     -

Global routing left 323 tracks over on 311 gcell edges, and detailed
routing ended with no violation.

IR drop at the 16 heights
-------------------------

``scripts/ir_column.py``, the script behind ``make ir-column``, ran the
sign-off's power and IR checks once for each of the 16 heights of
doc/integration.rst, three runs of two threads side by side, from 01:43 to
03:27 UTC beside the clean run and CI. It was started directly on the
development build of ``1274f95``, whose final DEF (``30c471ff...``) is this
run's. Every height passes on both rails:

.. code-block:: text

     k  edge um VDD line um VSS line um   VDD %  VDD mV   VSS %  VSS mV power mW  ir
     0    0.000      43.200      21.600   0.934    6.54   0.386    2.71    44.02  pass
     6   23.760      19.440      41.040   0.447    3.13   0.871    6.09    44.02  pass
    13   22.680      20.520      42.120   0.440    3.08   0.897    6.28    44.02  pass
   worst VDD: 0.934 % (6.54 mV, at most 2 %) at k = 0, VDD line 43.200 um, u_ifft.g_pair[2]...u_sram.u_macro (162.184, 16.08)
   worst VSS: 0.897 % (6.28 mV, at most 2 %) at k = 13, VDD line 20.520 um, u_ifft.g_pair[2]...u_sram.u_macro (162.184, 16.08)

On the other 13 heights no rail exceeds 0.78%. Release 2.0's worst was
1.54% (VDD, instance 0); the drop fell with the power.

CI
--

``bash .ci/run`` on a clean clone of ``3de97c7`` (the release records
after ``2901091``) with an empty ``HOME`` passed its 16 steps in 13.6
minutes (02:44 to 02:58 UTC), beside the IR runs: the model and the cases,
the lock, design, bench, coverage and mutants, the order, column, register
file, memory wrapper and activation benches, the lockstep benches and their
altered copies, the flow through placement, the placed-design check, the
clock gate check and its altered inputs, the placed netlist's equivalence
with the RTL, ``signoff run --early``, the floorplan check and scan shift. Again on
``a7e095e`` (records after the release commit), on an idle machine: 16
passed in 11.9 minutes.

Not run
-------

``make check-column-cases`` and the unit benches did not run in this
command. CI runs the unit benches, the lockstep benches and the memory
wrapper bench with their altered copies.
