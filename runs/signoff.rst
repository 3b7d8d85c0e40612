Sign-off of the rebuilt layout
==============================

The whole sign-off ran on the layout rebuilt from synthesis with the power
grid of ``runs/ir-grid.rst`` (commit ``82a33d5``), with ``signoff run
signoff/cfr.toml --out build/signoff/cfr -j 8 --record``, in 38 minutes. Of
34 checks, 26 passed, 6 had nothing to judge, and 2 failed:

.. code-block:: text

   SIGNOFF FAIL cfr (not signed off): 26 passed; failed: crossings, ir;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Both failures are only the pending rows that the run read at its start.
Each drop and each crossing passes, and the rows were then removed from
``signoff/pending``, which is now empty:

.. code-block:: text

   fail pending/unlisted/func: nothing fails under the pending row cfr:crossings:unlisted/func: remove the row
   fail pending/reset/rst_core_n: nothing fails under the pending row cfr:crossings:reset/rst_core_n: remove the row
   fail pending/drop/VSS: nothing fails under the pending row cfr:ir:drop/VSS: remove the row
   fail pending/drop/VDD: nothing fails under the pending row cfr:ir:drop/VDD: remove the row

Timing, clocks, the bench, mutants, routing, DRC and LVS pass. The figures
were recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second layout
     - Rebuilt layout
   * - Setup slack, worst of both modes and three corners
     - 49.7 ps
     - 59.7 ps
   * - Hold slack, worst
     - 8.5 ps
     - 7.2 ps
   * - Power, workload at TT
     - 69.9 mW
     - 70.4 mW
   * - IR drop, worst rail, worst M8 offset
     - 5.59 %
     - 1.74 %
   * - Signal wire
     - 485,842 um
     - 499,347 um
   * - Cells after synthesis
     - 55,992
     - 56,307

IR drop
-------

The committed feed points put the first VDD line 21.6 um and the first VSS
line 43.2 um above the south edge. The sign-off reads 1.74% on VSS (12.2 mV)
and 0.58% on VDD there. The mirror case, run alone with ``--offset 43.2``,
reads 1.74% on VDD and 0.56% on VSS.

Crossings
---------

The configuration crossing's ``[[crossing]]`` entries cover all 80 crossings
of ``u_config_sync``, and the raw ``rst_core_n`` no longer reaches logic in
functional mode: the bypass is the fixed ``AO22`` cell in the netlist, which
repair only resized.

Mutants
-------

The check passed, 2 of 2 items. The survivors it notes include an inverted
bit of the rotator's product (``rtl/cfr_ifft_rotator.sv:114``), a clock
gate's test enable stuck at 1 (``rtl/cfr_clock_gate.sv:8``) and an inverted
memory clock (``rtl/cfr_sram_rf128x64.sv:13``).

Unchecked
---------

The DRC deck ran on 108 of the die's 540 windows, and 121,821 markers in 15
rules that stock blocks break too are not judged (48,682 in 13 rules on the
second layout, before the denser grid). ASAP7 has no antenna rules and no
LVS deck, so LVS traced metal and vias to the cells' pins.

Sign-off with the pending list empty
------------------------------------

The same layout was signed off again once the stale rows were gone
(``signoff run signoff/cfr.toml --out build/signoff/cfr -j 8 --record`` at
commit ``69826d3``, 40 minutes):

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 471 s
   PASS  ir           2 of 2 items passed, 1480 s
   PASS  mutants      2 of 2 items passed, 2329 s
   PASS  drc          3 of 3 items passed, 2353 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures match the run above: setup 59.7 ps, hold 7.2 ps, IR drop 1.74%
(12.2 mV), power 70.4 mW, mean clock latency 269 ps, skew 46.6 ps, mutants
caught 90% of all and 100% of control. The project's own checks then passed
on the same layout (``make check check-place check-layout checks``):

.. code-block:: text

   9 passed, 0 failed                                   (floorplan)
   CHECK place: PASS no unconstrained endpoint, 9 legal macros, supplies joined
   worst 327.8 ps at u_ingress.pack[1][29]$_DFFE_PP_/CLK, limit 350.0 ps
   slow: 220 arcs, largest gap -0.7 ps at scan_out[2] clock_to_output clk_core early
   CHECK scan: PASS 8 chains, 14277 flops, 18011 bits
   CHECK reset_x: PASS 0 unknown of 10238 samples
   CHECK slvt: PASS 6.04% SLVT (4090 of 67687 standard cells)
   CHECK column: PASS setup 534.3 ps (sym_strobe_out), hold 67.1 ps (ring_out_data[5])
