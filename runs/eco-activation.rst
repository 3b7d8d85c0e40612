Release 1.1: timed activation as an ECO
=======================================

This record describes the splice as release 1.1 made it, and below, under
Release 1.2, what changed when it was redone from the new reference and
the cause of release 1.1's hold change.

Release 1.1 adds the ``COMMIT_AT`` register, so that the 16 instances of a
column take a new set at one common strobe wherever the strobe falls among
the commit frames (doc/design_review.rst, S5 and the review of the
activation change). The change was made on the routed release 1.0 database
(commit ``11e4479``, final DEF sha256 ``93eccb15...``). ``rtl/``, ``tb/`` and
``tests/`` stay as released, so ``make`` still rebuilds that database bit
for bit.

Patch and resynthesis
---------------------

``eco/activation.patch`` changes ``cfr_ring_node``, ``cfr_config_sync``,
``cfr_strobe`` and the top's wiring, and carries the tests: a unit bench of
every case where requests meet (``tests/unit/activation_tb.sv``), the
column's timed procedure in ``tests/unit/column_tb.sv``, the top-level run
``+test=activation``, and the crossing's unit benches on the new ports.
``make eco-src`` applies it to a copy in ``build/eco/src``, and
``make eco-synth`` synthesizes the copy with the release's script:
56,438 cells against 56,277 released (the sign-off's ``synth_cells``), and
14,327 flip-flops against 14,280.

Which registers changed
-----------------------

Resynthesis does not keep the release's structure. Compared cone by cone as
structure, 7,128 of the 14,280 common registers differed, nearly all of them
in logic the change does not touch (tone generators, IFFT rotators), because
the synthesis builds the same functions from other gates once anything in
the netlist changes. ``flow/eco_patch.py`` therefore compares functions. The
registers of the three changed units and every output are proved by an SMT
solver (z3), 468 cones. The other 13,965 registers are compared on 4,096
random patterns of every register, port and memory output. The first
version simulated every register on 512 patterns and missed two changed
registers, ``u_ring_node.commit`` and ``u_ring_node.ring_out_data[0]``,
whose next state changes only when the frame in flight addresses 0x0B;
that is why the changed units are proved.

.. code-block:: text

   eco_patch: 468 cones proved by the SMT solver, 13965 compared on 4096 random patterns
   eco_patch: 57 changed registers, 47 new registers, 361 cone cells, 218 cone inputs

The 57 changed registers are the active set, ``set_pending`` and
``running_default`` of the strobe stage, the two new status bits of the
status word, ``u_ring_node.commit`` and ``u_ring_node.ring_out_data[0]``.

The splice
----------

``flow/eco_function.tcl`` reads the release database and removes the fill.
It creates the new cones (361 cells) and the 47 new registers as the scan
twins (``SDFHx1``) of the synthesized flip-flops, and connects the 57
changed registers' ``D`` pins to their new cones. 109 cells of the old cones
were then left without a load and are swept, among them one hold buffer and
two repair buffers. The new cells start at the mean of what they connect to
and are legalized with every start cell locked; 263 of them moved
up to 12 rows from that start, at most 10.9 um, because no nearer site was
free. Each new register takes the clock
leaf and scan enable of the nearest chained register of its own unit on the
same synthesized clock, and joins that register's chain right after it: the
27 ``clk_ring`` registers join chain 0 and the 20 ``clk_core`` registers
chain 3, whose lengths become 238 and 2,030. Timing repair holds every start cell and start net, so
it sizes and buffers new logic only. Only the nets whose pins changed lose
their wires; incremental global and detailed routing route them again, the
fill comes back, and the flow's final report and GDS follow as for any
layout.

The record of the run gives, and the sign-off's ``frozen`` check counts:

.. code-block:: text

   start_cells 65628
   cells_added 415
   cells_removed 109
   fill_cells 89300
   nets_touched 229

   PASS  frozen       6 of 6 items passed, 572 s
           note: placement: frozen.except allows 109 changes
   PASS  goals        5 of 5 items passed, 0 s
           note: cells_added = 415, with no bound
           note: cells_removed = 109, with no bound
           note: nets_rerouted = 932, with no bound

The start database holds 65,628 cells without its fill. The 415 added cells
are the 361 cone cells, the 47 registers and 7 buffers of the load repair.
``cells_resized`` and ``cells_moved`` are 0, which the goals hold to at most
0. Ports, pins, pin order, outline and the placement of every start cell but
the 109 swept ones are unchanged. The sign-off counts 932 rerouted nets
against the 229 that the splice set free, because the detailed router also
reroutes neighbours of the new wires.

What failed on the way
----------------------

- The first cone walk looped on the full adders, whose second output it took
  for an input.
- Structural comparison marked half the registers as changed (above).
- 512 random patterns missed the two ring-node registers (above).
- The database refused to disconnect a pin of a cell marked dont_touch, so
  start cells are marked only after the edits.
- The first routed splice missed setup by 21.1 ps from
  ``u_strobe.strobe_out`` through an 8-bit add and subtract to
  ``u_strobe.set_late`` (1,166.2 ps arrival against 1,145.1 ps required,
  with 36 ps of clock skew against it). The strobe now only selects the
  window (2 to 5 in a strobe's cycle, 1 to 4 otherwise) and the stage keeps
  the count before activation, so the strobe stays off the subtraction. The
  splice repairs the new paths to a 20 ps margin.
- With that margin, the repair put 39 buffers on released nets of the tone
  generators and the tone sum, whose slack lay under 20 ps in the placement
  estimate. Start nets are now held as well.
- The first full sign-off of the change failed gatesim, equiv and rtl: a new
  register had taken the clock leaf of the nearest register of its clock,
  which lay behind a clock gate (``clknet_leaf_10__015890_``), so it was
  clocked only while that gate was open (``register 0x08 after COMMIT_AT:
  read 34, expected b0``). It failed parasitics, power and IR too, because
  the new registers' brackets were not escaped as the database writes them,
  so the DEF read them as bus bits. Both are fixed in the splice.
- The new registers were at first plain flip-flops on no chain. They are
  stitched now, and the scan shift check passes on the change's chain file.

Results
-------

Before is the rebuilt release 1.0 and after the change, both from the clean
run of commit ``1e290c2`` (runs/release-1.1.rst). Cells count the standard
cells without taps, fill and decap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - standard cells (``scripts/check_slvt.py``)
     - 61,148
     - 61,454
   * - cell area (sign-off)
     - 9,890.7 um2
     - 9,928.5 um2
   * - wire length (sign-off)
     - 496,020 um
     - 501,594 um
   * - setup slack, SS, both modes
     - 35.9 ps
     - 35.9 ps, the same path (``u_excess``)
   * - hold slack, SS and FF
     - 9.1 ps (a scan input of a tone generator)
     - 6.9 ps (a grid memory's write data input, a path the change does not
       touch; its cause was not traced)
   * - power, workload at TT
     - 69.4 mW
     - 69.5 mW
   * - clock insertion at SS, latest sink
     - 326.9 ps
     - 327.2 ps
   * - static IR drop, committed feed points
     - 1.56% (VSS)
     - 1.56% (VSS)
   * - static IR drop, 16 column heights
     - 1.55% (VDD, instance 0)
     - 1.55% (VDD, instance 0), every height as in release 1.0
   * - DRC markers in the 13 stock rules
     - 86,088
     - 87,021
   * - SLVT share
     - 5.40%
     - 5.38%
   * - views against the layout, largest gap
     - 0.7 ps
     - 0.7 ps
   * - column check, strobe setup and ring hold
     - 530.7 ps, 61.8 ps
     - 506.5 ps, 61.5 ps
   * - scan shift
     - 8 chains, 14,280 flops
     - 8 chains, 14,327 flops

The strobe's column setup falls by 24 ps because ``u_strobe.strobe_out``,
which drives ``sym_strobe_out``, now also drives the new window logic; it
keeps 506.5 ps. The change's flow report gives 30.3 ps setup and 8.8 ps
hold, as the release's does.

Open
----

- The sign-off's ``equiv`` check leaves 64 registers of the two tone
  generators undecided: the routed netlist keeps the release synthesis of
  their multipliers, and the resynthesized patched netlist builds them
  otherwise. No register differs. The row stands in ``signoff/pending`` as a
  fault of the command. ``flow/eco_patch.py`` proves the changed units and
  compares the rest on 4,096 random patterns, ``rtl`` compares the layout
  with the patched RTL, and ``gatesim`` runs the whole bench, the activation
  run included, on the final netlist.
- The project's equivalence tool did not prove the routed netlist against
  the patched RTL either (tools/README.rst): with either synthesis' stages
  as hints it ended without a relation between the registers.

Release 1.2
-----------

Release 1.2 redoes the splice from a new reference and mends a fault of the
splice that release 1.1's hold figure showed.

The reference
~~~~~~~~~~~~~

The change's reference, ``files.synth`` of ``signoff/cfr_activation.toml``
and the source of the spliced cones, is now the patched copy synthesized
with the choices that the release synthesis recorded (``make eco-choices``,
``make eco-synth``; runs/equiv-choices.rst). From it ``flow/eco_patch.py``
finds the same registers and one cone cell fewer:

.. code-block:: text

   eco_patch: 468 cones proved by the SMT solver, 13965 compared on 4096 random patterns
   eco_patch: 57 changed registers, 47 new registers, 360 cone cells, 218 cone inputs

The 57 changed and 47 new registers are those of release 1.1, name for name.

Hold at a grid memory's write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's worst hold path at FF was
``u_grid_buffer.macro_write_data[3][244]`` to the grid memory
``gen_macro[3]`` (``wd_in[244]``). Timed by OpenSTA with the sign-off's FF
parasitics of each layout (the clean run of ``1e290c2``), with the same
clock tree and cells on the path:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - hold slack, ``wd_in[244]`` of ``gen_macro[3]``
     - 39.5 ps
     - 6.9 ps
   * - clock at the launching flop / at the memory
     - 152.6 / 147.1 ps
     - 152.9 / 147.1 ps
   * - load on the flop's ``QN`` (net ``_003920_``)
     - 14.9 fF, slew 91.6 ps
     - 1.8 fF, slew 17.1 ps
   * - ``QN`` delay, then the inverter ``_078873_`` to the memory
     - 59.9 ps, 15.8 ps
     - 33.2 ps, 10.5 ps
   * - data arrival at the memory
     - 231.7 ps
     - 199.4 ps

The flop's ``QN`` also carries the scan chain to
``u_grid_buffer.process_read_data[157]/SI``, about 90 um away over M7. In
release 1.0 that wire loads the flop and slows the write data by 32 ps. In
release 1.1 a buffer, ``load_slew8311`` (``BUFx3``), stands between the flop
and that wire, so the flop sees 1.8 fF and the data arrive 32.3 ps earlier.

The buffer came from the splice. ``flow/eco_function.tcl`` ran the load
repair (``repair_design``) before it held the start nets, on wires estimated
from placement. The repair buffered seven start nets, ``load_slew8306`` to
``load_slew8312``. Two of them had gained a new cone cell (the ring reset and
the buffered input ``net321``), and the buffer put the new cell behind it.
Five had no changed pin at all: three scan links (this one, one into
``gen_tone[1]`` and one into an IFFT pair's counter), the net that feeds the
core reset's bypass and two hold buffers, and a net into three gates of the
release's logic. None of them fails a limit in release 1.0's sign-off. Only
the timing repair after it kept to new nets, as the splice meant.
The seven buffers were the "7 buffers of the load repair" among release
1.1's 415 added cells. The other causes looked for did not show: no swept
cell lies on the path, the clock arrives within 0.3 ps of release 1.0's at
both ends, and the new registers hang on no clock leaf of this path.

The splice now holds every start net before the load repair as well as
before the timing repair. The load repair then inserts no buffer, and the
splice adds 407 cells: 360 cone cells and
the 47 registers.

Input ports keep their buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first splice of release 1.2 (final DEF sha256 ``672acf35...``) passed
every own check and every sign-off check but two. ``equiv`` stayed open as
in runs/equiv-choices.rst, and ``electrical`` failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 550 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_ring_n

The patched netlist's cones copy the ring reset's test bypass (an AND-OR
cell choosing ``rst_ring_n`` under ``test_mode``), so one new cone cell reads
the raw port. In release 1.1 one of the seven buffers of the load repair
stood there by chance. In the release database the port's one load is a
buffer (``hold8293``). The splice now moves a new load of an input port to
the output of the buffer that is that port's one start load, and logs it:

.. code-block:: text

   eco: 1 new loads of input rst_ring_n moved behind hold8293
   eco: 360 cone cells and 47 registers added, 57 registers rewired, 109 dead cells removed

That splice's final DEF has the sha256 ``94ae5049...``; its sign-off and own
checks are those of runs/release-1.2.rst. On the first splice, the hold
slack was 9.1 ps at FF in both modes, as on release 1.0, and the traced path
to ``wd_in[244]`` of ``gen_macro[3]`` had 39.5 ps again.
