Sign-off of the second routed layout
====================================

The whole sign-off ran on the layout of ``route-second`` (commit
``7ee521d``), with ``signoff run signoff/cfr.toml --out build/signoff/cfr
-j 8 --record``, in 45 minutes. Of 34 checks, 25 passed, 6 had nothing to
judge, and 3 failed:

.. code-block:: text

   SIGNOFF FAIL cfr (not signed off): 25 passed; failed: mutants, crossings, ir;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing, clocks, routing, DRC and LVS pass. The figures were recorded in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and three corners
     - 49.7 ps
   * - Hold slack, worst
     - 8.5 ps
   * - Mean clock arrival of ``clk_core``, SS
     - 248 ps
   * - Clock skew
     - 39.7 ps
   * - Clock slew at the registers, TT
     - 30.7 ps
   * - Power, workload at TT
     - 69.9 mW, 38.1 mW of it in the memories
   * - Utilisation
     - 53.9 %
   * - Signal wire
     - 485,842 um

IR drop
-------

.. code-block:: text

   fail drop/VDD: 2.214 % (at most 2), 15.5 mV at u_ifft.g_pair[2]...g_regfile64.u_sram.u_macro (162.184, 16.08)
   fail drop/VSS: 5.5879 % (at most 2), 39.1 mV at u_ifft.g_pair[2]...g_regfile64.u_sram.u_macro (162.184, 16.08)
   note: static, with ideal supplies: VDD at the 94 points of power.sources; VSS at the 88 points of power.sources

The supply is fed where the chip's M8 lines cross the block's M7 straps,
each rail's lines 43.2 um apart, VDD at 21.6 um and VSS at 43.2 um above
the block's south edge and every 43.2 um after. The block draws 1.37 W/mm2.
On VSS the south edge is fed only from the line at 43.2 um, and the cells
near the memory sag by 29 mV, the memory itself by 39 mV. On VDD the worst
points lie at the memory (15.5 mV) and midway between two lines (14 mV at
138, 40 um), so the M7 straps at 10.8 um with 0.544 um of width are short
of what the M8 pitch needs even away from the edge. The block is 191.16 um
tall, which is no multiple of 43.2 um, so each instance of the column sees
the chip's lines at another height, and the grid has to hold the limit at
every offset. The drop is open.

Crossings
---------

.. code-block:: text

   fail unlisted/func: 80 crossings with no [[crossing]] entry: u_config_sync.config_acknowledge (clk_core)
        to u_config_sync.u_config_acknowledge_sync.stage1 (clk_ring), ...
   fail reset/rst_core_n: rst_core_n reaches gen_tone[0].u_tone_gen.u_gate.u_gate.ENA, which is no flip-flop,
        ... and 792 more

Both are properties of the netlist and of the sign-off configuration, not of
the layout: the configuration crossing and its handshakes have no
``[[crossing]]`` entry, and in this netlist the raw ``rst_core_n`` reaches
the logic through the test-mode reset bypass as synthesis built it.

Mutants
-------

.. code-block:: text

   error run: with no mutant on, run test=workload of cfr_tb does not pass on the RTL as Yosys reads it:
        BENCH FAIL workload: case workload symbol 1 beat 0: expected tlast 0 tuser 1 tdata 0c85f377,
        seen tlast 0 tuser 1 tdata 00000000 (cycle 36978, 34796769)

The bench passes in the simulator that sign-off's bench check uses, and the
workload's first beat of symbol 1 reads zero only on the RTL as Yosys reads
it. This check belongs to the bench and has no pending row.

Unchecked
---------

The DRC deck ran on 108 of the die's 540 windows, and 48,682 markers in 13
rules that stock blocks break too are not judged. ASAP7 has no antenna
rules and no LVS deck, so LVS traced metal and vias to the cells' pins.
