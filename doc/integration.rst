Integration notes
=================

The SoC top stacks 16 ``cfr`` instances in one column, one per transmit
path, between the beamforming block on the west and the OFDM modulators on
the east. Instance 0 is at the bottom. Each instance's north pins abut the
south pins of the instance above, so the symbol strobe and the register ring
climb the column one instance per cycle.

Hand-off views
--------------

``make views`` writes every view into ``build/views/`` from the routed
database.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``cfr.gds``
     - layout, standard cells and macros merged
   * - ``cfr.lef``
     - abstract with pins on M4 to M7, obstructions, and the notch
   * - ``cfr.v``
     - final netlist with the stitched scan chains
   * - ``cfr_slow.spef``, ``cfr_typical.spef``, ``cfr_fast.spef``
     - parasitics per corner
   * - ``cfr_func.sdc``, ``cfr_shift.sdc``
     - constraints of each mode
   * - ``cfr_slow.lib``, ``cfr_typical.lib``, ``cfr_fast.lib``
     - timing models at SS, TT and FF, each written in a session of its own
   * - ``cfr.pins``
     - pin order for stacking the column

Outline and notch
-----------------

The outline is an L inside a bounding box of 267.84 um by 191.16 um. The
notch at the northeast corner, x from 200.88 um to 267.84 um and y from
127.44 um to 191.16 um, belongs to the top, which places the path's gain and
power-meter block there. The block keeps the notch free of cells, wires and
pins. Because the technology LEF has no usable overlap layer, the abstract
states the notch as obstructions on M1 to M7. The top's placer must treat
that rectangle as free area, for example by cutting it from the macro's
blockage when the gain block is placed.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``s_axis_*``, ``clk_core`` (at 0.47 of the height), ``clk_ring``,
       ``rst_core_n``, ``rst_ring_n``, ``scan_en``, ``test_mode``
   * - east, below the notch
     - ``m_axis_*``
   * - south
     - ``sym_strobe_in``, ``ring_in_*``, ``scan_in[7:0]``
   * - north, west of the notch
     - ``sym_strobe_out``, ``ring_out_*``, ``scan_out[7:0]``

Each north pin sits at exactly the x offset of its south partner
(``ring_in_data[i]`` and ``ring_out_data[i]``, ``scan_in[i]`` and
``scan_out[i]``, and so on), in the macro-free channel between the two grid
memory pairs. ``scripts/check_floorplan.py`` holds the offsets in CI.

Timing at the boundary
----------------------

The port budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
     - Inside the block
   * - ``s_axis_*``, ``m_axis_*``
     - 376 ps each way
     - 565 ps less uncertainty
   * - ``sym_strobe_in``
     - 518 ps
     - at most 370 ps to the register
   * - ``sym_strobe_out``
     - 423 ps
     - at most 470 ps from the register
   * - ``ring_in_*``, ``ring_out_*``
     - 3.6 ns
     - 3.6 ns

The strobe and ring budgets add up to exactly one period between two
abutted instances, which leaves no room for the variation of two unshared
clock trees. The block therefore holds itself to 370 ps and 470 ps, and
``scripts/check_column.py`` times one instance's outputs into the next
instance's inputs from the Liberty views, setup at SS and hold at FF, with
5% of each instance's clock insertion as variation.

The clock insertion of ``clk_core`` is at most 350 ps at SS to every sink,
macro clock pins included, so the top can balance the 16 instances against
each other. ``scripts/check_insertion.py`` measures it on the routed block.

Power
-----

The supply pins are the block's M7 straps, vertical, 0.544 um wide, VDD and
VSS alternating at a pitch of 2.7 um for each rail. The chip grid's M8 straps
run horizontally and feed the M7 straps at their crossings. The static
IR-drop analysis assumes an M8 pitch of 43.2 um for each rail and feeds the
block only at those crossings, so the block's 2% per rail is counted from the
crossings to the cells. The drop in the chip's M8 and M9 is the top's budget.

The block is 191.16 um tall, which is no multiple of 43.2 um, so each
instance of the column meets the M8 lines at another height. The worst case
for a rail is a line a whole pitch above the south edge, because the cells
and memories along that edge then hang 43.2 um from their nearest feed.
``signoff/cfr_power.toml`` is written for that case on VSS (first VDD line
21.6 um and first VSS line 43.2 um above the south edge), and the mirror case
on VDD (first VDD line at 43.2 um) was checked to the same limit.

The SRAMs are modelled at 1.2 mW for each 256x256 and 0.5 mW for each
smaller one, which is an estimate.

Resets and the ring
-------------------

Each instance has its own ``rst_core_n`` and ``rst_ring_n``. The strobe and
ring pass-through registers have no reset, so an instance in reset never
cuts the column. The ring controller at the bottom of the column addresses
instance ``n`` with hop count ``n`` and receives every frame back from the
top of the column with its status (done or refused). The controller commits
a new set in all instances right after a strobe and checks ``STROBE_COUNT``
of every instance, as :doc:`interface` describes.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the
``clk_ring`` flip-flops and chains 1 to 7 the ``clk_core`` flip-flops. Every
stage inverts, because the ASAP7 scan flip-flop has only an inverting output,
so a chain of odd length returns the complement of what was shifted in. In
shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.
The chain order is written to ``build/flow/scan_chains.txt`` by the flow.
