Power grid for any M8 offset
============================

The chip feeds the block only where its horizontal M8 lines cross the
block's M7 straps, each rail's lines 43.2 um apart. The block is 191.16 um
tall, so the 16 instances of the column meet those lines at 16 different
heights, and the grid has to hold 2% per rail at every one of them. The worst
height for a rail puts its line a whole pitch above the south edge, where the
cells and the three small memories then hang 43.2 um from their nearest feed.
``scripts/gen_power_sources.py`` now takes that height as ``--offset`` (the
first VDD line above the south edge, VSS half a pitch above it), and its
default is the worst case for VSS. The mirror case for VDD is
``--offset 43.2``.

Cause
-----

The second routed layout read 5.59% on VSS at the ``fakeregfile_64x64`` on
the south edge. The voltage map showed three parts of that drop:

* along the M7 straps between the single feed line and the south edge, about
  20 mV, because M7 takes no strap wider than 0.544 um and the straps came
  only every 10.8 um for each rail;
* at the small memories, about 10 mV more than at the cells beside them,
  because their M4 supply pins are 0.096 um wide and the M5 straps at 5.4 um
  crossed each pin only once or twice;
* on the rows next to a memory halo, whose outer rail got no via up to M5,
  because the memory grid cut the core straps at the halo's edge, 0.05 um
  beyond that rail. This showed only once the memory grid had straps of its
  own (32 mV on VDD with the first VDD line at 43.2 um).

Fix
---

``flow/pdn.tcl`` now builds the M7 straps every 2.7 um for each rail and the
M5 and M6 straps every 2.7 um as well, adds M5 straps every 1.08 um over each
memory with vias down to its M4 pins and up to M6, and removes the memory
halos while the grid is built, so the core straps reach the memories' edges.
``flow/pdn_post.tcl`` puts the halos back for placement and the floorplan
check. The steps were measured on the second layout's placement, with the
grid rebuilt and its signal wires removed, VSS fed from 43.2 um:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop
   * - M7 every 10.8 um, M5 and M6 every 5.4 um (second layout)
     - 5.59 % (39.1 mV)
   * - M7 every 5.4 um
     - 4.27 %
   * - M7 every 3.6 um
     - 3.69 %
   * - and M5 every 1.08 um over the memories
     - 2.58 %
   * - and M5 and M6 every 2.7 um
     - 2.08 %
   * - and M7 every 2.7 um
     - 1.80 %; VDD fed from 43.2 um 4.62 % at the halo rows
   * - and no halo while the grid is built
     - 1.74 % on both rails

Result
------

The layout was rebuilt from synthesis on the current RTL, with the bypass of
commit ``9fa1457``, and the new grid, by ``make eco views``. The drop was
judged with ``signoff run signoff/cfr.toml --only power,ir -j 4`` at both
worst offsets (70.4 mW).

.. code-block:: text

   --offset 21.6   VDD 0.58 % (4.0 mV)    VSS 1.74 % (12.2 mV)
   --offset 43.2   VDD 1.74 % (12.2 mV)   VSS 0.56 % (3.9 mV)

.. list-table::
   :header-rows: 1

   * - Figure
     - Second layout
     - New grid
   * - VSS drop, VSS line at 43.2 um
     - 5.59 %
     - 1.74 %
   * - VDD drop, VDD line at 21.6 um
     - 2.21 %
     - 0.58 %
   * - VDD drop, VDD line at 43.2 um
     - 5.08 % (measured on the second placement)
     - 1.74 %
   * - Global route, M5 / M6 / M7 usage
     - 10.5 / 25.5 / 9.8 %
     - 14.8 / 27.7 / 9.6 %
   * - Gcell edges over the adjusted capacity
     - 34
     - 559, none short of real tracks
   * - Router violations after the ECO
     - 0
     - 0

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack
     - Hold slack
     - Cell area
   * - Placement (estimate)
     - 40.0 ps
     - -13.8 ps
     -
   * - Clock tree
     - 9.7 ps
     - 3.0 ps
     - 26,921 um2
   * - Route (extracted)
     - 44.5 ps
     - 6.7 ps
     - 27,050 um2
   * - ECO (extracted)
     - 19.2 ps
     - 8.8 ps
     - 27,103 um2

.. code-block:: text

   [INFO CTS-0901]  Latency 283.9 - 320.1 ps, skew 36.2 ps, largest slew at a register 33.6 ps, wire 18040 um
   [INFO RSZ-0032] Inserted 5489 hold buffers.
   [INFO RSZ-0032] Inserted 580 hold buffers.
   [INFO RSZ-0032] Inserted 88 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

The tree's insertion grew by about 20 ps against the second layout, and
``make check-layout`` reads 327.8 ps at the latest sink against the limit of
350 ps.

The reset synchronizers' bypass cells stay as synthesis built them: in the
final netlist ``u_core_reset.u_bypass`` is ``AO22x2_ASAP7_75t_SL`` and
``u_ring_reset.u_bypass`` is ``AO22x2_ASAP7_75t_L``, each with ``test_mode``
on A1, the reset pin (through input buffers) on A2 and the synchronizer on
B2. Repair only resized them, so they need no ``set_dont_touch``.

Open
----

The offsets between the two worst cases were not swept. The top edge's worst
case (a line 18.4 um above the south edge) lies 3.2 um from the one checked
at 21.6 um.

Own checks
----------

``make check`` (floorplan, 9 checks) and ``make check-layout`` pass.
``make checks CHECK_NETLIST=build/flow/results/asap7/cfr/eco/6_final.v``
passes reset_x (0 unknown of 10,238 samples) and slvt (6.04%), and fails two:

.. code-block:: text

   CHECK scan: FAIL 8 chains, 14277 flops, 18011 bits, chain 1 position 1065: SI of
     gen_tone[1].u_tone_gen.coefficient_im[0]$_SDFFE_PP0P_ is _022387_, not _004853_
   CHECK column: FAIL - build/views/cfr_slow.lib: sym_strobe_out needs one clock-to-output arc

In the routed netlist the repair drives that SI through a pair of inverters
(``rebuffer1906`` and ``_068079_``), which the scan check's trace does not
follow, so the chain is not shown broken. The slow view gives
``sym_strobe_out`` two ``rising_edge`` arcs from ``clk_core``, one of them
with ``sdf_cond : "1'b1"``. Neither has been resolved.

The hold buffers (7,398 in the routed netlist) were not tried with the HB
delay cells allowed.

