Clock gating by enable
======================

Release 2.0 turns register enables into library clock gates in synthesis
(``tools/synth.tcl``, :doc:`../doc/specification`, Clock gating). The
figures below are from the development build of commit ``03b9b3a``, whose
synthesis, placement and layout equal those of the release run (the later
commits change reports and records only; runs/release-2.0.rst gives the
release run).

Synthesis
---------

The same RTL was synthesized with and without gating, everything else
equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without gating
     - With gating, 2 to 32 bits a gate
   * - clock gates
     - 11 (RTL)
     - 703 (692 inferred, 11 RTL)
   * - enable register bits behind an inferred gate
     - 0 of 5,181
     - 4,554 of 5,181
   * - cells
     - 56,447
     - 50,569
   * - cell area
     - 24,666 um2
     - 24,229 um2
   * - estimated slack at 941 ps, after layout's buffering
     - 21 ps
     - 11 ps
   * - estimated power, inputs toggling at random
     - 36.1 mW
     - 38.9 mW

Gating takes 5,878 cells out, nearly all recirculating multiplexers. The
synthesis's power estimate is higher with gates, because it drives the
inputs at random (single bits 0.1 and words 0.3 times a clock), so the
enables open far more often than the workload opens them. It is not the
workload's power, which the sign-off measures below.

The 627 enable bits left ungated are registers whose synchronous reset
overrides the enable (626 bits, ``$_SDFFE_``) and ``u_ring_node.ready``,
one bit with an enable of its own. The synthesis gates no enable below
such a reset. Naming the reset inputs, shutting gates in reset, reset
gates before the data pins, and an SDC without the reset ports'
exceptions each left the same 627 bits ungated. The words are listed in
``tests/cases/clock_gates/ungated.txt``, and ``make check-clock-gates``
fails on any other ungated word.

Gates by the bits behind them, in the synthesized netlist and after the
split by place (``make check-clock-gates`` reports):

.. list-table::
   :header-rows: 1

   * - Bits behind one gate
     - Synthesized gates
     - Bits
     - Gates after the split
     - Bits
   * - 2 (546 class store entries and one other)
     - 547
     - 1,094
     - 547
     - 1,094
   * - 3 to 7
     - 0
     - 0
     - 8
     - 37
   * - 8 to 31
     - 89
     - 1,668
     - 172
     - 2,911
   * - 32
     - 56
     - 1,792
     - 16
     - 512

Placement
---------

The groups are formed before placement, so a gate's registers can lie far
apart. In the first build of the gated netlist the 32 bits behind one gate
(``u_grid_buffer.macro_write_data[1][63:32]``) lay around two points 100 um
apart, beside two grid memories, and the tree builder drove the gate from a
leaf buffer 100 um away. ``flow/gate_split.tcl`` now splits such groups by
place after the first global placement: 45 of the 692 gates were split into
51 more, and every gate stands at the centroid of its registers.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - First build (LVT tree, gates as synthesized)
     - Release 2.0 (SLVT tree, gates split by place)
   * - latency at the tree's end, clk_core
     - 280.0 to 432.2 ps
     - 253.6 to 294.8 ps
   * - hold buffers put in after the tree
     - 1,668
     - 613

Insertion at SS on the routed block with its extracted parasitics, by the
gates on a register's clock path:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Least
     - Mean
     - Latest
   * - no gate
     - 2,408
     - 247.9 ps
     - 268.9 ps
     - 284.3 ps
   * - unit gate only
     - 7,199
     - 253.7 ps
     - 277.2 ps
     - 297.8 ps
   * - register gate only
     - 2,988
     - 250.3 ps
     - 274.5 ps
     - 304.2 ps
   * - unit gate and register gate
     - 1,496
     - 263.6 ps
     - 271.5 ps
     - 298.9 ps

The enables of all 754 gates had 168.5 ps of setup at SS and 60.1 ps of
hold at FF (``flow/report_gates.tcl``).

Power
-----

The sign-off's power check runs the workload on the final netlist and
computes the power at TT from that run's activity. Every pin had its
activity from the run (``power/unannotated.txt`` of the check is empty), the
gated clock nets included. Taken from the check's ``activity/activity.tcl``,
the output of an inferred gate switches on average at 1.25% of its clock's
rate (median under 0.01%, highest 50% where a word loads every other cycle),
and the outputs of the IFFT's unit gates at 87% and of the tone generators'
at 97%, the share of the workload in which those units run. By instance
group (``scripts/power_groups.py`` on ``power/instances.tsv`` and the run's
figures):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2, cells
     - Release 1.2, mW
     - Release 2.0, cells
     - Release 2.0, mW
   * - flip-flops
     - 14,331
     - 18.81
     - 14,380
     - 14.94
   * - clock gates
     - 11
     - 0.04
     - 754
     - 0.37
   * - clock tree buffers
     - 466
     - 6.86
     - 774
     - 6.86
   * - logic and other buffers
     - 140,426
     - 5.68
     - 133,050
     - 5.39
   * - memories (views and modelled power)
     - 9
     - 38.09
     - 9
     - 38.08
   * - total
     -
     - 69.49
     -
     - 65.64
   * - of which leakage, all cells
     -
     - 1.26
     -
     - 1.28

Release 1.2's column is its clean run at ``5ed98b9``. The flip-flops in
release 2.0 include the 49 spare flip-flops, whose clocks are tied off. The
gated enable registers fell to a small share: the class store's 1,092 bits
draw under 0.01 mW against about 1.1 mW ungated, for 0.27 mW in their 547
gates, and the grid buffer's 1,312 bits 0.09 mW. The largest groups left are
the memories, whose views charge a fixed energy at every clock edge of the
four grid memories that run all the time, and the IFFT's 6,655 flip-flops
without an enable (10.3 mW), clocked whenever the IFFT runs. The 627 ungated
enable bits draw about 0.5 mW.

The goal of 65.0 mW in ``signoff/cfr.toml`` is missed by 0.6 mW after three
attempts, each at a cause that the report shows:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause addressed
     - Result
   * - clock gating by enable, gates split by place (release 2.0)
     - enable registers clocked while they hold (4.8 mW in release 1.2)
     - 65.64 mW
   * - spare setup slack given back as smaller cells in the final repair
       (``repair_timing -recover_power 100``, with 20 ps and then 5 ps kept)
     - 212 flip-flops sized up to ``SDFHx2`` (1.8 uW each against 1.03 uW)
       and logic sized for timing
     - the repair took both runs back, since every trade cost setup slack
       below the margin; the layout stayed as it was
   * - larger leaf clusters in the tree (40 sinks, 60 um)
     - the tree's 6.86 mW, unchanged by the gating
     - 65.78 mW: the tree builder made 696 leaf buffers instead of 666
       and sharper edges

The item stays in ``signoff/pending`` with 65.6 mW. The memories' clocks
could be gated only in the RTL wrappers, which the lock holds.
