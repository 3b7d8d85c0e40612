First placement of the full design
==================================

The first placement of the committed RTL meets the clock at the slow corner
with 22 ps to spare, under ideal clocks, 5% derates and 28 ps of
uncertainty. SLVT cells are 4.9% of the standard cells. Global placement
ended at an overflow of 0.099 with its 5% most crowded routing estimate at
0.78 of the target.

.. code-block:: text

   worst slack max 22.0
   tns max 0.0
   worst slack min -13.2
   cells LVT 60616 SLVT 3143 other 9

The worst paths are the carry chains of the tone sum's weight products
(``u_tone_sum.total_weight[1]`` to ``u_tone_sum.im_low[16]``, 20 cells, 14 of
them full adders) and of the tone generators' table products
(``gen_tone[0].u_tone_gen.u_table.sine[6]`` onwards). Both meet, but they are
the first to watch once the clock tree adds skew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, with taps and scan enable tree
     - 63,768
   * - Cell area
     - 26,425 um2
   * - Utilization over the L, synthesized
     - 0.530
   * - Utilization over the L, placed
     - 0.561
   * - Worst setup slack, slow corner
     - 22.0 ps
   * - Worst hold slack, fast corner, before the clock tree
     - -13.2 ps

The floorplan check passed all nine checks and the placed netlist, with its
chains, was proved equal to the RTL. Hold is left to the clock tree stage.
