Choice of P
===========

The first synthesis of the full design at P = 2 (``make synth``, commit
ea114fc) gave 55,970 cells, 14,281 of them registers, and 8,274 um2 of
standard-cell area. The plan sets P within 2 to 4 to come nearest the
estimate of 50,000 cells. P = 2 is already 12% above it, and each further
peak adds a tone generator and widens the peak finder, the excess unit and
the tone sum.

.. list-table::
   :header-rows: 1

   * - P
     - Cells
     - Source
   * - 2
     - 55,970
     - full synthesis, ``make synth``
   * - 3
     - about 59,500
     - estimate: one tone generator (3,062 cells) and the growth of the
       other loop units, each synthesized alone
   * - 4
     - about 63,000
     - estimate, from the same unit figures (peak finder 1,105 to 1,549,
       excess 1,154 to 1,480, tone sum 801 to 942)

P = 2 is nearest the estimate, so P stays at 2 and the outline follows the
P = 2 netlist. The counts at P = 3 and 4 come from unit synthesis, not from
full runs.
