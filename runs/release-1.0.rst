Release 1.0
===========

Release 1.0 is commit ``11e4479``. ``make signoff`` ran
from a clean clone of it, with ``build/`` a link to an empty folder and the
locked limits beside the clone. The one command ran synthesis, floorplan,
placement, the clock tree, routing, fill, the ECO stage, the hand-off views,
the whole ``signoff run signoff/cfr.toml -j 8 --record`` and every check of
the project's own. It started at 01:42:51 UTC and ended at 02:31:17 UTC on
2026-12-21, 48 minutes, and exited 0:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2355 s
           note: 86088 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2408 s
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures and its own checks are those of the first clean run below, to
the last digit, and its layout is the same: every ``6_final.def`` of these
runs has the sha256 ``93eccb15...``. The views' manifest records commit
``11e4479``, clean, with every stage's inputs as the layout was built.

First clean run
---------------

The first clean run was made from commit ``e6664a8``, whose layout and
flow inputs are those of the release, in the same way. It started at
00:06:33 UTC and ended at 01:08:58 UTC, 62 minutes, with other runs beside
it on the machine, and exited 0. The layout is the same as that of the main
checkout at the same commit.

Sign-off
--------

.. code-block:: text

   PASS  slack        45 of 45 items passed, 559 s
   PASS  ir           2 of 2 items passed, 2790 s
   PASS  mutants      2 of 2 items passed, 2804 s
           note: survivor 23 (all): rtl/cfr_clock_gate.sv:8: u_ifft.g_pair[0].u_pair.u_gate.test_enable stuck at 1 ...
           note: survivor 28 (all): rtl/cfr_sram_rf128x64.sv:13: ... clk inverted at pin wclk of ...g_regfile128...
   PASS  drc          3 of 3 items passed, 2842 s
           note: 86088 markers lie in 13 rules that stock blocks break too, and are not judged
   figures: ... cell_area_um2=9890.7 wire_length_um=4.9602e+05 power_mw=69.445 period_ns=0.941
            setup_slack_ns=0.035856 hold_slack_ns=0.009062 timed_endpoints=60330 ...
   SIGNOFF PASS cfr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

That clone had no locked limits beside it, so the ``lock`` check found
nothing to compare and stood as not applicable. It was then run alone in
the same clone with the locked limits beside it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s

``record`` wrote the run's 15 figures to ``runs/signoff.csv``, which this
commit carries.

Own checks
----------

.. code-block:: text

   PASS scan chains
   CHECK place: PASS no unconstrained endpoint, 9 legal macros, supplies joined, no input to output path
   check_insertion: PASS  (latest late arrival at SS 326.9 ps, limit 350.0 ps)
   check_views: PASS, every arc of the views matches a figure of the layout
   check_notch: PASS, notch 200.88 127.44 267.84 191.16 free in the LEF and the GDS
   CHECK scan: PASS 8 chains, 14280 flops, 18008 bits
   CHECK reset_x: PASS 0 unknown of 10238 samples
   CHECK slvt: PASS 5.40% SLVT (3305 of 61148 standard cells)
   CHECK column: PASS setup 530.7 ps (sym_strobe_out), hold 61.8 ps (ring_out_data[4])

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout of ``82a33d5``
     - Release 1.0 (both runs)
   * - Setup slack, worst mode and corner
     - 59.7 ps
     - 35.9 ps
   * - Hold slack, worst
     - 7.2 ps
     - 9.1 ps
   * - Power, workload at TT
     - 70.4 mW
     - 69.4 mW
   * - IR drop, committed feed points, worst rail
     - 1.74 %
     - 1.56 % (VSS, 10.9 mV)
   * - Standard cells, routed
     - 67,687
     - 61,148
   * - Hold buffers
     - 7,398
     - 1,456
   * - Cell area
     - 10,386 um2
     - 9,891 um2
   * - Signal wire
     - 499,347 um
     - 496,020 um
   * - DRC markers in rules not judged
     - 121,821 in 15 rules
     - 86,088 in 13 rules

The setup slack is lower than the 63.4 ps of the layout of
``runs/hold-repair.rst``, and the hold buffers are more (1,456 against
1,206). Two builds of each grid, the second with the M5 straps moved
48 nm, gave 63.4 and 29.3 ps with the former grid and 35.9 and 31.8 ps
with the grid of ``runs/drc-markers.rst``, so the change lies within the
spread between builds and shows no cost of the grid.

The static IR drop at the 16 heights of the column is not part of
``make signoff``. ``make ir-column`` ran it beside the release run on the
same layout: every height passes, the worst at 1.55% (runs/ir-column.rst).
