Integration notes
=================

The SoC top stacks 16 ``cfr`` instances in one column, one per transmit
path, between the beamforming block on the west and the OFDM modulators on
the east. Instance 0 is at the bottom. Each instance's north pins abut the
south pins of the instance above, so the symbol strobe and the register ring
climb the column one instance per cycle. The notch of each instance holds
the path's gain and power-meter block, which belongs to the top.

A release is named by its commit. The figures of this document are those
of release 2.3 (runs/release-2.3.rst). Its pins, pin order, outline, notch,
supply pins and memory placement are those of release 1.0, so it drops into
the column in place of any earlier release. What changes for the top from
one release to the next is described in the release sections below.

Hand-off views
--------------

``make views`` writes every view from the signed-off database
(``build/flow/results/asap7/cfr/eco/6_final.*``) into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner or mode
   * - ``cfr.gds``
     - layout with the standard cells merged, the outline drawn as the L on
       235/0, the notch free on every layer
     -
   * - ``cfr.lef``
     - abstract: pins on M4 and M5, supply pins on M7, obstructions over
       the L on M1 to M7 and the threshold-voltage layers
     -
   * - ``cfr.v``
     - final netlist with the stitched scan chains, without tap cells
     -
   * - ``cfr_slow.lib``, ``cfr_typical.lib``, ``cfr_fast.lib``
     - timing models, each written in a session of its own
     - SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C
   * - ``cfr_slow.spef``, ``cfr_typical.spef``, ``cfr_fast.spef``
     - parasitics of the routed block
     - SS, TT, FF
   * - ``cfr_func.sdc``, ``cfr_shift.sdc``
     - constraints as read on the routed block, clocks propagated
     - functional, scan shift
   * - ``cfr_pins.txt``
     - pin order, see Pins
     -
   * - ``cfr_manifest.txt``
     - commit, sha256 of the databases and of every view
     -

Sign-off runs DRC and LVS on ``cfr.gds`` itself, so the GDS handed over is
the file that passed them. The database's
``6_final.gds``, which still carries the placement blockage over the notch
(layer 31/0) and the bounding box on 235/0, is not handed over.

The manifest names the commit of the working tree when the views were
written and lists any uncommitted change to ``rtl/``, ``constraints/``,
``flow/``, ``tools/`` or the ``Makefile``. It also checks each stage's
stamp and lists every input that changed after the layout was built. A
release manifest shows a clean commit and no changed input. The views of a
release are the files whose sha256 the manifest gives.

The timing models are written from the functional SDC without its driving
cells, since a port's driving cell would otherwise be counted into every arc.
Each pin has the following arcs.

.. list-table::
   :header-rows: 1

   * - Arc
     - Pins
     - Derates
   * - setup and hold, against the rising clock
     - data inputs, and the release of ``rst_core_n`` and ``rst_ring_n``
       (recovery)
     - the SDC's, 5% on cells and nets, 10% on the memories
   * - clock to output
     - every output
     - none, the top applies its own
   * - clock tree path, earliest and latest
     - ``clk_core``, ``clk_ring``
     - none
   * - minimum period and minimum pulse width
     - ``clk_core``, ``clk_ring``
     - the SDC's
   * - input to output
     - none in the rebuilt layout, since ``s_axis_tready`` comes from a
       register
     -

The early values of a delay arc stand in the timing groups that carry an
``sdf_cond``. The setup and hold arcs hold no clock uncertainty, so the top
applies its own.
``scripts/check_views.py`` compares every arc of the views, edge by edge,
with the routed block's own timing at the same pin transitions and loads. It
fails on a gap over 10 ps, on an arc of a view that the layout does not
have, and on a path of the layout that no arc models. The largest gap is
1.2 ps, at the early clock-to-output arc of ``scan_out[4]`` at SS.

Outline and notch
-----------------

The outline is an L inside a bounding box of 267.84 um by 191.16 um. The
notch at the northeast corner spans x from 200.88 um to 267.84 um and y from
127.44 um to 191.16 um in the block's coordinates. The block keeps the notch
free of cells, wires, pins and obstructions.

The abstract's ``SIZE`` is the bounding box. On every layer it names, its
obstructions are the two rectangles of the L:

.. code-block:: text

   RECT 0 0 267.84 127.44
   RECT 0 127.44 200.88 191.16

The top places the gain block in the notch of each ``cfr`` instance, at
(200.88 um, 127.44 um) from the instance's origin when the instance is not
mirrored. Its placer and router see the notch as free area, and keep the
technology's spacing to the obstruction edges along the notch's walls, as
at any macro edge. The block uses M1 to M7 only. M8 and above are free over
the whole outline for the chip's grid and the top's wires.

In ``cfr.gds`` the die outline (layer 235/0) is the L polygon, and no shape
of any layer lies inside the notch. The database's placement blockage and
its region are not mask data and are left out (``flow/gds_notch.py``).
``scripts/check_notch.py`` reads the LEF and the GDS and fails on any pin,
obstruction, shape or label in the notch, and on any part of the L that an
obstruction layer leaves open.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``s_axis_*``, ``clk_core`` (at 0.47 of the height), ``clk_ring``,
       ``rst_core_n``, ``rst_ring_n``, ``scan_en``, ``test_mode``
   * - east, below the notch
     - M4
     - ``m_axis_*``
   * - south
     - M5
     - ``sym_strobe_in``, ``ring_in_*``, ``scan_in[7:0]``
   * - north, west of the notch
     - M5
     - ``sym_strobe_out``, ``ring_out_*``, ``scan_out[7:0]``

``cfr_pins.txt`` lists every signal pin as ``edge pin offset_um layer``.
The offset runs along the edge from the die's lower left corner, and the
file is sorted by edge and offset. Each north pin sits at the x offset of
its south partner (``ring_in_data[i]`` and ``ring_out_data[i]``,
``scan_in[i]`` and ``scan_out[i]``, and so on), in the macro-free channel
between the two grid memory pairs, so abutted instances connect without
wires. ``scripts/check_floorplan.py`` holds the offsets in CI.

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

The strobe and ring budgets add up to one period between two abutted
instances, which leaves no room for the variation of two unshared clock
trees. The block therefore holds itself to 370 ps and 470 ps.
``scripts/check_column.py`` (``make check-column``) times one instance's
outputs into the next instance's inputs from the Liberty views, setup at SS
and hold at FF, with 5% of each instance's clock insertion as variation and
a clock transition of 60 ps at the clock pins.

.. list-table::
   :header-rows: 1

   * - Path between abutted instances
     - Setup slack at SS
     - Hold slack at FF
   * - ``sym_strobe_out`` to ``sym_strobe_in``
     - 513.2 ps
     - 110.9 ps
   * - ``ring_out_*`` to ``ring_in_*``, worst bit
     - 7,340.2 ps (``ring_out_data[6]``)
     - 51.6 ps (``ring_out_data[4]``)

Clock insertion
---------------

Every instance has the same tree, so the top balances the 16 instances by
delivering ``clk_core`` to each instance's pin at the same time. The block's
registers then see the clock one insertion later than the pin. A top
register that exchanges data with the block is clocked at the pin's arrival
plus the mean insertion below, which is the reference of the port budgets.

The insertion is measured by ``flow/report_insertion.tcl``, one corner in a
session of its own, on the routed block with the functional SDC (driving
cell and derates included). A sink's arrival is the rising edge's, midway
between its early and late arrival. The sinks are the clock pins of every
``clk_core`` register and all clock pins of the nine memories, both clocks
of each register file included. ``scripts/check_insertion.py`` holds the
latest late arrival at SS to 350 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Smallest
     - Mean
     - Largest
     - Memory pins, smallest to largest
     - Latest late arrival
   * - SS
     - 14,135
     - 117.8 ps
     - 272.9 ps
     - 311.7 ps
     - 117.8 to 193.9 ps
     - 338.0 ps, at most 350 ps
   * - TT
     - 14,135
     - 90.4 ps
     - 212.6 ps
     - 239.5 ps
     - 90.4 to 155.0 ps
     - 259.3 ps
   * - FF
     - 14,135
     - 75.8 ps
     - 180.8 ps
     - 207.6 ps
     - 75.8 to 137.8 ps
     - 224.1 ps

The sinks behind a clock gate, unit gate, memory gate or gate from an
enable, lie within these figures. The latest late arrival at SS is a
register behind a gate from an enable: a grid memory's address register,
whose branch has a delay cell below its gate, so that the memory, clocked
earlier, keeps hold at its inputs (runs/hold-by-class.rst). runs/memory-gating.rst gives the
arrivals by kind of branch.

The memories are clocked ahead of the registers that feed them, to save hold
buffers at their inputs, so their pins hold the smallest arrivals. Each
memory clock pin sits behind a gate of its own that passes only the edges of
its accesses. The views
give the same insertion without derates as the clock tree path arcs of
``clk_core`` and ``clk_ring``, as a function of the clock pin's transition.

Power
-----

The supply pins are the block's M7 straps, vertical, 0.544 um wide, VDD and
VSS alternating at a pitch of 2.7 um for each rail. The straps end below the
notch. The chip grid's M8 straps run horizontally and feed the M7 straps at
their crossings. The block is designed for M8 lines 43.2 um apart for each
rail, with VSS half a pitch from VDD.

The static IR-drop limit of the block is 2% per rail, counted from the
crossings to the cells. The drop in the chip's M8 and M9 and in the bumps is
the top's budget and comes on top of the block's share.

The block is 191.16 um tall, which is no multiple of 43.2 um, so each
instance of the column meets the M8 lines at another height. With instance
0's south edge on a VDD line, instance ``k`` has its south edge
(k x 191.16) mod 43.2 um above the VDD line below it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Height above the VDD line below, um
     - Instance
     - Height above the VDD line below, um
   * - 0
     - 0.00
     - 8
     - 17.28
   * - 1
     - 18.36
     - 9
     - 35.64
   * - 2
     - 36.72
     - 10
     - 10.80
   * - 3
     - 11.88
     - 11
     - 29.16
   * - 4
     - 30.24
     - 12
     - 4.32
   * - 5
     - 5.40
     - 13
     - 22.68
   * - 6
     - 23.76
     - 14
     - 41.04
   * - 7
     - 42.12
     - 15
     - 16.20

The worst case for a rail is its first line a whole pitch above the south
edge, because the cells and memories along that edge then hang 43.2 um from
their nearest feed. ``signoff/cfr_power.toml`` is written for that case on
VSS (first VDD line 21.6 um and first VSS line 43.2 um above the south
edge), where the release 2.3 run read 0.88% on VSS. All 16 heights of the
table were run on the release 2.3 layout (``make ir-column``,
runs/release-2.3.rst). The worst is instance 0 on VDD at 0.87% and
instance 13 on VSS at 0.84%, and every height passes on both rails. The chip grid's own drop comes on top
of these figures.

The SRAMs are modelled at 1.2 mW for each 256x256 and 0.5 mW for each
smaller one, which is an estimate.

Resets
------

Each instance has its own ``rst_core_n`` and ``rst_ring_n``, asserted low.
Each is asserted asynchronously and released through a two-stage
synchronizer of its own domain, so the top may drive them from any clock.
The views carry the release as a recovery arc at the synchronizer. The
block's own SDC bounds the reset paths by ``set_max_delay`` of one
``clk_core`` period instead, and a top can do the same. The strobe and ring
pass-through registers have no reset, so an instance in reset never cuts the
column. The outcome of each reset at the ports is given in
:doc:`interface`, Resets.

Register ring
-------------

The ring controller at the bottom of the column addresses instance ``n``
with hop count ``n`` and receives every frame back from the top of the
column with its status (done or refused). The frame format is given in
:doc:`interface`, Register ring, and the update of a column's configuration
with ``COMMIT_AT`` in :doc:`interface`, Column update.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. In shift mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. Each chain
shifts on the clock of its flip-flops. ``test_mode`` also bypasses the reset
synchronizers, so that the reset pins control the flip-flops directly.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Data at ``scan_out``
   * - 0
     - ``clk_ring``
     - 243
     - inverted
   * - 1, 2, 4, 6
     - ``clk_core``
     - 2,017 each
     - inverted
   * - 3, 5, 7
     - ``clk_core``
     - 2,018 each
     - as shifted in

Every stage inverts, because the ASAP7 scan flip-flop has only an inverting
output, so a chain of odd length returns the complement of what was shifted
in. The lengths are those of release 2.3: chains 0, 1, 2, 4 and 6 are odd,
so their data comes out inverted. Every clock gate's test
enable is on ``scan_en``, so shift clocks every flip-flop behind a gate and
every memory. Shift therefore writes the memories at the addresses that the
chains hold, which no test reads. In capture (``test_mode`` 1, ``scan_en``
0) the reset pins reach the synchronous resets and the gates' enables
without timing, so the tester holds them inactive through capture.
``flow/scan_stitch.tcl`` stitches the chains by location after global
placement and writes their order to ``build/flow/scan_chains.txt``, and
``flow/scan_reorder.tcl`` orders each chain again once the clock tree is
built and writes ``build/flow/scan_chains_cts.txt``. The final netlist
``cfr.v`` holds the order that the layout has.

Release 2.3
-----------

Release 2.3 has the register map, pins, pin order, outline, notch and memory
placement of release 2.2, with three reset faults at the configuration path
mended (runs/reset-faults.rst). A ring header at the first ``clk_ring`` edge
after ``rst_ring_n`` is asserted is refused. A set committed while
``rst_core_n`` is asserted is the core's reload, the first snapshot after the
release, and arrives at the time that doc/interface.rst (Registers) gives in
its table of the crossing's times. After a ring reset the status registers
read 0 until a copy made after the release arrives, in the time that the same
section gives. It is built anew, so every view changes, while nothing
changes at the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.2
     - Release 2.3
   * - ports, pins, pin order, outline, notch, supply pins
     - those of release 1.0
     - those of release 1.0, compared by ``make check-pins``
   * - views
     - ``build/views/`` of its commit
     - ``build/views/``, all files new
   * - clock gates
     - 931: 141 in the RTL, 790 from register enables
     - 926: 141 in the RTL, 785 from register enables
   * - scan chains
     - 8 chains, 14,356 flip-flops, chains 2 to 7 of odd length
     - 8 chains, 14,365 flip-flops, chains 0, 1, 2, 4 and 6 of odd length
   * - latest clock arrival at SS
     - 330.5 ps
     - 338.0 ps
   * - power, workload at TT
     - 39.5 mW
     - 39.4 mW

The boundary budgets are those of release 1.0 and the column check passes
on the new views (setup 513.2 ps on the strobe, hold 51.6 ps on the ring).
The boundary, insertion and IR figures of this document are those of
release 2.3. A top that times the column from release 2.2's views reads the new
views and times it again, and a tester that compares ``scan_out`` takes the
new chain lengths. A strobe that comes before the reload's arrival leaves
the default set active for one symbol, and the reload is active at the next
strobe after it arrives (doc/interface.rst, Configuration activation).

Release 2.2
-----------

Release 2.2 has the function, register map, pins, pin order, outline, notch
and memory placement of release 2.1. The IFFT's feedback lines of 3 to 63
words are circular buffers with a gate on each word (runs/delay-lines.rst),
each grid memory's word registers stand beside its pins, and the registers
that write a memory are clocked after it (runs/hold-by-class.rst). The
workload's power at TT falls from 44.0 mW to 39.5 mW. It is built anew, so
every view changes, while nothing changes at the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.2
   * - ports, pins, pin order, outline, notch, supply pins
     - those of release 1.0
     - those of release 1.0, compared by ``make check-pins``
   * - views
     - ``build/views/`` of its commit
     - ``build/views/``, all files new
   * - clock gates
     - 858: 11 unit gates, 11 memory gates, 836 from register enables
     - 931: 141 in the RTL (the unit gates, the memory gates and 119 word
       gates of the delay lines), 790 from register enables
   * - scan chains
     - 8 chains, 14,336 flip-flops, all of even length
     - 8 chains, 14,356 flip-flops, chains 2 to 7 of odd length, so their
       data leaves ``scan_out`` inverted
   * - latest clock arrival at SS
     - 304.8 ps
     - 330.5 ps
   * - power, workload at TT
     - 44.0 mW
     - 39.5 mW, of which the memories 19.0 mW

The boundary budgets are those of release 1.0 and the column check passes
on the new views (setup 484.0 ps on the strobe, hold 57.2 ps on the ring).
The boundary, insertion and IR figures of this document are those of
release 2.2. A top that already times the column from release 2.1's views
reads the new views and times it again, and a tester that compares
``scan_out`` takes the new chain lengths.

Release 2.1
-----------

Release 2.1 has the function, register map, pins, pin order, outline, notch
and memory placement of release 2.0. It gates each memory's clock by its
own access and gates the registers whose synchronous reset overrides their
enable, which lowers the workload's power at TT from 65.6 mW to 44.0 mW
(runs/memory-gating.rst). It is built anew, so every view changes, while
nothing changes at the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - ports, pins, pin order, outline, notch, supply pins
     - those of release 1.0
     - those of release 1.0, compared by ``make check-pins``
   * - views
     - ``build/views/`` of its commit
     - ``build/views/``, all files new
   * - clock gates
     - 11 unit gates and 743 gates from register enables
     - 11 unit gates, 11 memory gates and 836 gates from register enables
   * - scan chains
     - 8 chains, 14,327 flip-flops
     - 8 chains, 14,336 flip-flops, chains 1 to 7 of 2,014
   * - power, workload at TT
     - 65.6 mW
     - 44.0 mW, of which the memories 19.0 mW

The memory figures are estimates on the memories' own views, which charge
the clock pin's energy at every edge whether or not the memory is enabled.
A compiled memory usually charges most of it only with ``ce_in`` asserted,
so on silicon the memory gates save mainly the clock buffer inside each
macro and the clock branch to it, and the block's power is lower than
release 2.0's by less than these figures show.

Release 2.0
-----------

Release 2.0 has the function and register map of release 1.2, the timed
activation with ``COMMIT_AT`` included (:doc:`interface`, Configuration
activation). It is built anew from the sources, so every view changes, while
nothing changes at the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 2.0
   * - ports, pins, pin order, outline, notch, supply pins
     - those of release 1.0
     - those of release 1.0, compared by ``make check-pins`` with the record
       ``tests/cases/pins/release-1.0.*``
   * - views
     - ``build/views-activation/`` of its commit
     - ``build/views/``, all files new
   * - clock gates
     - 11, whole units
     - 11 unit gates and 743 gates from register enables
   * - scan chains
     - 8 chains, 14,327 flip-flops
     - 8 chains, 14,327 flip-flops, new order
   * - spare cells
     - none
     - 49 clusters, 539 cells, see Spare cells
   * - power, workload at TT
     - 69.5 mW
     - 65.6 mW

The top reads every view of ``build/views/`` and times the column again.
The clock gates lie inside the block, so the top's tree sees
the same two clock pins, and the views' clock tree arcs give the new
insertion.

Spare cells
-----------

The block holds 49 clusters of 11 spare cells (539 cells) for a metal-only fix, about 1% of its standard
cells. Each cluster has one of each: ``INVx2``, ``NAND2x1``, ``NOR2x1``,
``AND2x2``, ``OR2x2``, ``AO21x1``, ``OA21x2``, ``XOR2x1``, ``BUFx4``,
``DFFHQNx1`` (all LVT) and the ``TIELOx1`` that ties every input of the
cluster, the flip-flop's clock and data included. The outputs are open.
The clusters stand on a regular grid over the standard-cell area, placed
after the first global placement and legalized with the rest. They are
marked dont_touch, so no repair sizes, buffers or removes them, and their
flip-flops are in no scan chain.

A fix takes the nearest cluster of the kind it needs, cuts the tie on the
inputs that it uses and connects them and the output in metal. The
flip-flop's clock then joins the nearest leaf net of its clock. A
metal-only change is signed off with a ``[frozen]`` table whose start is
the release's final DEF and whose ``keep`` holds ``base_layers`` (the same
cells in the same places, fill too), ``pins``, ``pin_order`` and
``outline``, so the sign-off fails on any change below the metal.
``scripts/spare_list.py`` writes the list below from the final DEF, and
``make check-spares`` fails when the list differs from the layout.

.. include:: spare_cells.rst

Earlier releases
----------------

Release 1.1 (commit ``1e290c2``) added the timed activation as an
engineering change order on the routed release 1.0 database, and release
1.2 (commit ``5ed98b9``) spliced it again without the buffers that had
changed an unchanged hold path. Both kept the pins, pin order and outline
of release 1.0 and had views of their own. A controller written for
release 1.0 must no longer write address 0x0B, since such a write commits
with an activation count. Release 2.0 replaces both layouts.

Known weaknesses
----------------

- The memories are the kit's fakeram models. They have typical views only,
  which sign-off derates by 10%, and they are empty cells in the GDS, so the
  top's DRC and LVS cannot see inside them. Every figure that rests on them
  (setup and hold at their pins, power, IR drop) is an estimate.
- The strobe between abutted instances has 73 ps of budget for the
  variation of two unshared trees, against 31 ps of it that the column check
  assumes (5% of each instance's insertion of up to 306 ps at SS in the
  views). A top whose trees vary more than 5% of the insertion must time
  the column flat.
- The insertion cap of 350 ps at SS leaves 19.5 ps of margin. The memory
  write registers' delay cells take their clock up to 340 ps in the clock
  tree's estimate, and no further.
- The spare flip-flops lie in no scan chain, so a fix that uses one adds a
  flip-flop that scan does not reach.
- The power of 39.5 mW rests on the memories' views, whose clock energy
  the memory gates remove, so the memories' share of it and the saving
  against release 2.0 are estimates.
- The abstract obstructs M1 to M7 over the whole L, so the top cannot route
  over the block below M8.
- The views' tables are checked at zero transition on the data pins, the
  edges of the undriven SDC. Other transitions are the timer's
  interpolation of the same model.
