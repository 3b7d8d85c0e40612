Release 2.2
===========

Release 2.2 is commit ``f860cc1``. ``make signoff`` ran from a clean clone
of it, with ``build/`` a link to an empty folder, the locked limits beside
the clone and an empty ``HOME``. The one command synthesized the RTL, built
the layout through its ECO stage, wrote the views, ran ``signoff run
--record`` and every check of the project's own. It started at 19:20:02 UTC
and ended at 19:49:41 UTC on 2026-12-22, 30 minutes, and exited 0.

The final DEF has the sha256 ``4a59f513...``, the same as the development
build of the same inputs from which runs/hold-by-class.rst takes its counts,
and the same as a first clean run of commit ``90991ca``. That run passed
the sign-off (28 passed) and every own check but ``check-spares``: the write
delays had moved six spare clusters by a few rows, and ``f860cc1`` writes
the listing again (``make spare-list``), with no change to the layout.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 169 s
   PASS  slack        45 of 45 items passed, 178 s
           note: paths that touch fakeram7_256x256, fakeram_256x128, fakeram_256x64 and 2 more are estimates: the timing views are typical only
   PASS  power        4 of 4 items passed, 1004 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          7 of 7 items passed, 1172 s
           note: not a full proof: 1056 of 44977 compare points rest on 20000 random cycles (gen_tone[0].u_tone_gen.im_high[10], gen_tone[0].u_tone_gen.im_high[11], gen_tone[0].u_tone_gen.im_high[12] and
   PASS  drc          3 of 3 items passed, 1429 s
           note: 84308 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1475 s
           note: survivor 0 (all): rtl/cfr_sram_256x256.sv:38: u_grid_buffer.gen_macro[0].u_sram.read_done stuck at 1
           note: survivor 28 (all): rtl/cfr_sram_rf128x64.sv:31: u_ifft.g_pair[1].u_pair.u_plain.u_delay.g_regfile128.u_ram.g_dual_port.g_regfile128.u_sram.write_enable stuck at 1 in 'write_enable & unit
           note: survivor 105 (control): rtl/cfr_sram_256x128.sv:38: u_ifft.g_pair[0].u_pair.u_plain.u_delay.g_ram128.u_ram.g_single_port.g_ram128.u_sram.read_done stuck at 1
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_symbol_cycles=36862 bench_latency_cycles=36861 synth_cells=49616 die_area_um2=51200
            core_area_um2=50214 cell_area_um2=9732 wire_length_um=5.2544e+05 power_mw=39.458
            period_ns=0.941 setup_slack_ns=0.031272 hold_slack_ns=0.009754 timed_endpoints=62470
            exceptions=14 excepted_endpoints=368 max_delays_ns=0.941
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: crossings, equivalence with the synthesized netlist and
the RTL, gate-level simulation, power (39.46 mW against the goal of
41.0 mW), IR drop at the committed feed points (0.90% on VSS), DRC and LVS
included. ``signoff/pending`` is empty. The three surviving mutants are
those of release 2.1, in the memory wrappers, and leave every port
unchanged. The memory wrapper bench catches them (runs/memory-gating.rst,
Mutants). The bars are met at 93.3% (28 of 30) and 95% (19 of 20).

Own checks
----------

.. code-block:: text

   9 passed, 0 failed                       (floorplan and scan targets)
   CHECK place: PASS no unconstrained endpoint, 9 legal macros, supplies joined, no input to output path, 49 spare flip-flops unclocked
   check_insertion: PASS                    (latest late arrival at SS 330.5 ps, limit 350 ps)
   check_views: PASS, every arc of the views matches a figure of the layout   (largest gap 0.8 ps)
   check_notch: PASS, notch 200.88 127.44 267.84 191.16 free in the LEF and the GDS
   CHECK scan: PASS 8 chains, 14356 flops, 18044 bits
   CHECK reset_x: PASS 0 unknown of 10238 samples                  (RTL)
   CHECK reset_x: PASS 0 unknown of 10238 samples                  (final netlist)
   CHECK slvt: PASS 8.05% SLVT (4459 of 55407 standard cells)
   CHECK column: PASS setup 484.0 ps (sym_strobe_out), hold 57.2 ps (ring_out_data[0])
   CHECK pins: PASS 118 pins and 117 pin-order lines equal
   CHECK clock_gates: PASS 931 gates (790 inferred, 141 RTL) on scan_en, 14360 flip-flops, 6438 enable bits behind inferred gates of 2..32 flip-flops, 199 ungated in listed words
   spare cells: pass
   equivalence of the routed netlist with the RTL: EQUIVALENT
   enable setup worst slack 171.6 ps at SS, enable hold worst slack 47.4 ps at FF
   memory gate enables: setup 272.4 ps at SS, hold 123.4 ps at FF; memory inputs: hold 87.3 ps at SS, 18.0 ps at FF

The altered inputs of the pin and clock gate checks each failed as they
must (``pin cases: pass``, ``clock gate cases: pass``).

Power by group
--------------

``scripts/power_groups.py`` on the run's ``power/instances.tsv`` (workload
at TT), against release 2.1's clean run. The write delay cells count with
the clock tree from ``f860cc1`` on; in this run's listing, written by the
script of ``90991ca``, their 24 cells stand among the logic.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.1, mW
     - Release 2.2, mW
   * - flip-flops
     - 12.79
     - 9.07
   * - clock gates
     - 0.49
     - 0.54
   * - clock tree buffers
     - 6.22
     - 5.38
   * - logic and other buffers
     - 5.56
     - 5.50
   * - macros
     - 18.96
     - 18.97
   * - total, leakage included
     - 44.02
     - 39.46

Closure
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack
     - Hold slack
     - Hold buffers put in
   * - placement (ideal clocks)
     - 28.5 ps
     - -13.2 ps
     - 108
   * - clock tree, after repair
     - 20.9 ps
     - 2.7 ps
     - 279
   * - routing
     - 26.1 ps
     - 5.3 ps
     - 183
   * - after the final repair
     - 26.1 ps
     - 9.7 ps
     - 129 (111 functional, 18 shift)
   * - sign-off, SS and FF
     - 31.3 ps
     - 9.8 ps
     -

Stage figures are the flow's own reports (``place_timing.rpt`` and the
``*_timing.rpt`` of each stage) of the development build with the same
final DEF. Global routing left 72 tracks over at its first route and 56 at
the end of the stage, all with tracks free (runs/route-pinch.rst), and
detailed routing ended with no violation. The clock tree put 24 delay cells
below 25 gates of memory write registers (runs/hold-by-class.rst).

IR drop at the 16 heights
-------------------------

``scripts/ir_column.py``, the script behind ``make ir-column``, ran the
sign-off's power and IR checks once for each of the 16 heights of
doc/integration.rst, three runs of two threads side by side, from 19:26 to
20:25 UTC, beside the release run and CI. It ran on the development build
of the same inputs, whose final DEF (``4a59f513...``) is this run's. Every
height passes on both rails:

.. code-block:: text

     k  edge um VDD line um VSS line um   VDD %  VDD mV   VSS %  VSS mV power mW  ir
     0    0.000      43.200      21.600   0.891    6.23   0.405    2.84    39.46  pass
     6   23.760      19.440      41.040   0.380    2.66   0.834    5.84    39.46  pass
    13   22.680      20.520      42.120   0.377    2.64   0.858    6.01    39.46  pass
   worst VDD: 0.891 % (6.23 mV, at most 2 %) at k = 0, VDD line 43.200 um, u_ifft.g_pair[2]...u_sram.u_macro (162.184, 16.08)
   worst VSS: 0.858 % (6.01 mV, at most 2 %) at k = 13, VDD line 20.520 um, u_ifft.g_pair[2]...u_sram.u_macro (162.184, 16.08)

On the other 13 heights no rail exceeds 0.76%. Release 2.1's worst was
0.93% (VDD, instance 0).

CI
--

``bash .ci/run`` on a clean clone of ``7cf3914`` (the release records
after ``f860cc1``) with an empty ``HOME`` and the locked limits beside it
passed its 17 steps in 9.5 minutes (19:56 to 20:06 UTC), beside the IR
runs: the model and the cases, the lock, design, bench, coverage and
mutants, the order, column, register file, memory wrapper and activation
benches, the lockstep benches and their altered copies, the delay-line
proofs and their altered copies, the flow through placement, the
placed-design check, the clock gate check and its altered inputs, the
placed netlist's equivalence with the RTL, ``signoff run --early``, the
floorplan check and scan shift. Again on ``604c13e`` (records after ``7cf3914``),
with nothing else running: 17 passed in 10.4 minutes.

Not run
-------

``make check-column-cases`` and the unit benches did not run in this
command. CI runs the unit benches, the lockstep benches, the delay-line
proofs and the memory wrapper bench with their altered copies.
