Release 2.3
===========

Release 2.3 is commit ``269b90e``: release 2.2's function with the reset
faults at the configuration path mended (runs/reset-faults.rst), built anew
from synthesis. ``make signoff`` ran from a clean clone of it, with
``build/`` a link to an empty folder, the locked limits beside the clone and
an empty ``HOME``. The one command synthesized the RTL, built the layout
through its ECO stage, wrote the views, ran ``signoff run --record`` and
every check of the project's own. It started at 07:06:35 UTC and ended at
08:03:47 UTC on 2026-12-23, 57 minutes, and exited 0. Another layout's
reports ran beside it for part of that time, so it took longer than release
2.2's 30 minutes.

The final DEF has the sha256 ``a760642c...``, the same as the development
build of the mended RTL, from which the hold counts below come.

Sign-off
--------

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 373 s
   PASS  power        4 of 4 items passed, 1142 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 1495 s
   PASS  rtl          7 of 7 items passed, 1622 s
           note: not a full proof: 1067 of 45004 compare points rest on 20000 random cycles (gen_tone[0].u_tone_gen.im_high[10], ...
   PASS  slack        45 of 45 items passed, 1758 s
   PASS  drc          3 of 3 items passed, 2666 s
           note: 83929 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2768 s
           note: survivor 90 (control): rtl/cfr_ring_node.sv:130: the value after 'ready <= 1'b0;' stuck at 1, in the logic of u_ring_node.ready
           note: survivor 102 (control): rtl/cfr_config_sync.sv:228: u_config_sync.status_request_ring inverted in 'status_request_ring && !status_acknowledge', in the logic of u_config_sync.status_capture
   figures: bench_symbol_cycles=36862 bench_latency_cycles=36861 synth_cells=49680 die_area_um2=51200
            core_area_um2=50214 cell_area_um2=9764.9 wire_length_um=5.2478e+05 power_mw=39.422
            period_ns=0.941 setup_slack_ns=0.032685 hold_slack_ns=0.01003 timed_endpoints=62496
            exceptions=14 excepted_endpoints=372 max_delays_ns=0.941
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, crossings (with the core's new reload request listed
among the handshake bits), equivalence with the synthesized netlist and the
RTL, gate-level simulation, power, IR drop at the committed feed points
(0.88% on VSS), DRC and LVS included. ``signoff/pending`` is empty. Five
mutants survive: the three of the memory wrappers from release 2.1, and two
in the mended units, which the activation bench catches
(runs/reset-faults.rst). The bars are met at 93.3% (28 of 30) and 85%
(17 of 20).

Own checks
----------

.. code-block:: text

   9 passed, 0 failed                       (floorplan and scan targets)
   CHECK place: PASS no unconstrained endpoint, 9 legal macros, supplies joined, no input to output path, 49 spare flip-flops unclocked
   check_insertion: PASS                    (latest late arrival at SS 338.0 ps, limit 350 ps)
   check_views: PASS, every arc of the views matches a figure of the layout   (largest gap 0.9 ps)
   check_notch: PASS, notch 200.88 127.44 267.84 191.16 free in the LEF and the GDS
   CHECK scan: PASS 8 chains, 14365 flops, 18051 bits
   CHECK reset_x: PASS 0 unknown of 10238 samples                  (RTL)
   CHECK reset_x: PASS 0 unknown of 10238 samples                  (final netlist)
   CHECK slvt: PASS 7.91% SLVT (4376 of 55328 standard cells)
   CHECK column: PASS setup 513.2 ps (sym_strobe_out), hold 51.6 ps (ring_out_data[4])
   CHECK pins: PASS 118 pins and 117 pin-order lines equal
   CHECK clock_gates: PASS 926 gates (785 inferred, 141 RTL) on scan_en, 14369 flip-flops, 6438 enable bits behind inferred gates of 2..32 flip-flops, 201 ungated in listed words
   spare cells: pass
   equivalence of the routed netlist with the RTL: EQUIVALENT
   enable setup worst slack 133.4 ps at SS, enable hold worst slack 60.3 ps at FF
   memory gate enables: setup 278.6 ps at SS, hold 130.2 ps at FF; memory inputs: hold 83.8 ps at SS, 20.8 ps at FF
   excess table and bench: 7 passed, 0 failed

The altered inputs of the pin and clock gate checks each failed as they
must (``pin cases: pass``, ``clock gate cases: pass``).

Power by group
--------------

``scripts/power_groups.py`` on the run's ``power/instances.tsv`` (workload
at TT), against release 2.2's clean run.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.2, mW
     - Release 2.3, mW
   * - flip-flops
     - 9.07
     - 9.00
   * - clock gates
     - 0.54
     - 0.55
   * - clock tree buffers
     - 5.38
     - 5.39
   * - logic and other buffers
     - 5.50
     - 5.52
   * - macros
     - 18.97
     - 18.97
   * - total, leakage included
     - 39.46
     - 39.42

Closure
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack
     - Hold slack
     - Hold buffers put in (``make hold-count``)
   * - placement (ideal clocks)
     - 27.3 ps
     - -13.5 ps
     - 90
   * - clock tree
     - 23.5 ps
     - 5.7 ps
     - 219
   * - global routing
     - 25.3 ps
     - 8.5 ps
     - 144
   * - routed, after the ECO stage
     - 27.4 ps
     - 8.2 ps
     - 199 in ``func``, 21 in ``shift``

The flow's own reports time with its own RC and no OCV on the final stage,
so they differ from the sign-off's 32.7 ps and 10.0 ps. 644 hold buffers
are left in the layout (121 on scan paths, 462 functional, 53 at memory
inputs, 8 shared), 25 of them on the IFFT's 256x256 memory. Global routing
ended its first route 41 tracks over and its last pass 39 tracks over, one
track on each edge with tracks free, and detailed routing ended with 0
violations.

CI
--

``bash .ci/run`` on a clean clone of ``11449c7`` (the release's documents,
no build input changed since ``269b90e``), with an empty ``HOME``: 19 passed,
0 failed, 08:03:55 to 08:24:16 UTC, 20 minutes, beside the end of the clean
run's own checks and the column IR runs.

Column IR drop
--------------

``make ir-column`` is not part of the clean run. Its script ran on the
development build, whose final DEF is the clean run's, from 08:11 to 10:26
UTC: instances 0 to 11 in ``build/ir-column`` with three runs side by side,
and 12 to 15 in a second folder with four, whose reports were then copied
in and read with ``--collect``. Every height passes on both rails.

.. code-block:: text

   worst VDD: 0.874 % (6.12 mV, at most 2 %) at k = 0, VDD line 43.200 um, u_ifft.g_pair[2]...g_regfile64.u_sram.u_macro (162.184, 16.08)
   worst VSS: 0.842 % (5.89 mV, at most 2 %) at k = 13, VDD line 20.520 um, u_ifft.g_pair[2]...g_regfile64.u_sram.u_macro (162.184, 16.08)

Release 2.2 read 0.89% on VDD at instance 0 and 0.86% on VSS at instance 13.

Not run
-------

The netlist was not simulated for the reload's arrival time, which the unit
bench measures.
