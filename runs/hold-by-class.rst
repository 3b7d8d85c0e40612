Hold buffers by class
=====================

The release 2.1 build carries 1,865 hold buffers against 1,460 in release
2.0. runs/memory-gating.rst puts most of them on scan inputs in shift mode.
Counted by the endpoint each buffer serves, the memory inputs are the
largest class, and the scan steps come third.

Counting
--------

``make hold-count`` runs ``flow/hold_buffers.tcl`` on the saved database of
each stage that repairs hold (``3_place``, ``4_cts``, ``5_1_grt`` and the
ECO's ``6_final``) and tabulates the reports with ``scripts/hold_count.py``.
A buffer is one the repair named ``hold<N>``, and it counts for the first
stage whose database holds it. Its class follows the endpoints in its
fanout:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoint
   * - scan
     - ``SI`` of a scan flip-flop, or a ``scan_out`` port
   * - memory
     - an input pin of a memory
   * - functional
     - any other register pin or output port

A buffer that reaches endpoints of two classes counts for the endpoint of
least hold slack (66 of the 804 at the clock tree, mostly a register's
output that feeds a memory and another register). The script exits 1 when it
cannot read a report, when a report is not one, or when a buffer reaches no
endpoint it can class. It did so on a report altered to leave ``hold4727``
unclassed, on a missing names file, and on the first count of the release
build, before the rule for shared buffers, on ``hold7130`` (a scan input
and a functional ``D`` on one net).

The repairs at placement, clock tree and global route run under the
functional constraints. The scan flip-flop's hold check on ``SI`` does not
depend on ``SE``, so these repairs already time and pad every shift step
with ``scan_en`` at 0. The routed repair runs the functional constraints and
then the shift ones, and ``flow/eco.tcl`` writes the buffers that stand
after the first pass, so each mode is counted apart. For the release build
that list was made by rerunning its ECO on its own ``6_final.odb``, which
again inserted 123 and 27 hold buffers.

Causes
------

Memory inputs (1,150 buffers). A memory asks for 50 ps of hold. On the grid
memory 1 at FF, the register that drives ``wd_in[7]`` was clocked at
149.5 ps and the memory at 144.2 ps, so with the 8 ps uncertainty and a
clock-to-output of 33 ps each bit lacked about 25 ps. The memory's clock
gate (``ICGx2``) took 76.2 ps at FF and 131.2 ps at SS to drive the 25 fF
clock pin, fed by a ``BUFx6f`` leaf 120 to 200 um away. The gate of the
IFFT's 256x128 memory stood 88.7 um from its pin (84.3 ps of wire at FF).
The leaf moves stopped once hold met with placement estimates, at 2.1 to
18.0 ps on the grid memories, and global routing took the rest. Every bit
of a 256-bit write bus under the 5 ps margin then takes a buffer. Of the
522 memory buffers at global routing, 518 are on the four grid memories'
``wd_in`` and 4 on an ``addr_in``.

Scan steps (329 buffers on 286 steps). Of the 278 buffered steps launched
by a chain flip-flop, 274 cross from one clock gate's branch to another's.
Their skew is small (late arrival against late arrival at FF, median
0.8 ps, from -7.3 to 27.0 ps). The cost is the derate below the cell
where the two clock paths part, which the reconvergence credit does not
remove: for the buffered steps that clock delay was 157.3 ps at FF
(median, both sides together), against 2 to 4 ps for steps under one gate.
One such step at global routing:

.. code-block:: text

   1.2  180.5 ^ gen_tone[0].u_tone_gen.re_high[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   8.0  188.5   clock uncertainty
 -11.8  176.7   clock reconvergence pessimism
   6.4  183.0   library hold time
        18.5   slack (MET)      (13.7 ps of it from hold6043)

The reorder after the tree sorted each chain's clock nets by arrival alone,
so consecutive nets lay anywhere in the tree: the 1,187 steps across gates
were 27.3 um apart (median) and parted 115.3 ps above their flip-flops.

Functional paths (386 buffers). The largest groups are the ingress
registers behind the ``s_axis`` inputs (about 130 at the clock tree), whose
minimum input delay is 0 at the mean clock arrival, the reset
synchronizers' ``RESETN`` in shift mode, and ``process_read_data`` in the
grid buffer. These were not traced further.

Fix
---

``flow/scan_reorder.tcl`` now visits a chain's clock nets in the order of
the tree. The nets below one tree cell follow each other, and siblings go
from the latest clock to the earliest. The rule uses the tree's structure
only, so new gates (such as those of the circular delay lines) fall into
place without names.

``flow/cts_post.tcl`` gives each memory's leaf a ``BUFx16f``
(``CFR_MEMORY_LEAF_CELL``), swaps each memory's own gate to ``ICGx5``
(``CFR_MEMORY_GATE_CELL``) and places it beside the memory's clock pin. The
leaf moves on while the inputs' hold slack is under 30 ps
(``CFR_MEMORY_HOLD_TARGET``), and a move is taken back where the registers
that take the memory's read data would fall under that target. Without that
last rule (the second trial below) the grid memories were clocked
about 160 ps ahead of their read data registers, which then took 1,015
buffers.

Results
-------

Counts from ``make hold-count`` on the release build (before) and on the
build of the fix from ``make cts route final eco`` (after). The first trial
had the strong leaf, the gate beside the pin and a 20 ps target. The second
added the ``ICGx5`` and the 30 ps target.

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode
     - Scan before
     - Functional before
     - Memory before
     - Scan after
     - Functional after
     - Memory after
   * - placement
     - func
     - 0
     - 0
     - 48
     - 0
     - 0
     - 48
   * - clock tree
     - func
     - 67
     - 167
     - 570
     - 43
     - 222
     - 0
   * - global routing
     - func
     - 167
     - 174
     - 522
     - 46
     - 128
     - 193
   * - routed repair
     - func
     - 87
     - 32
     - 4
     - 20
     - 272
     - 0
   * - routed repair
     - shift
     - 8
     - 13
     - 6
     - 2
     - 23
     - 0
   * - total
     -
     - 329
     - 386
     - 1,150
     - 111
     - 645
     - 241

.. list-table::
   :header-rows: 1

   * - Build
     - Hold buffers
   * - release 2.1
     - 1,865
   * - first trial (reorder, leaf, gate beside the pin, 20 ps)
     - 985
   * - second trial (as the first, ``ICGx5``, 30 ps)
     - 2,157
   * - fix
     - 997

The chain steps at global routing (``make hold-count``, ``route_pairs.tsv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - steps across gates, of 14,328
     - 1,187
     - 1,017
   * - clock delay below the split at FF, steps across gates (median)
     - 115.3 ps
     - 32.3 ps
   * - distance of the steps across gates (median)
     - 27.3 um
     - 5.5 um
   * - scan steps that took buffers
     - 286
     - 79
   * - their clock delay below the split at FF (median)
     - 157.3 ps
     - 95.8 ps
   * - their skew at FF, late against late (median)
     - 0.8 ps
     - 4.6 ps

Timing of the ECO's layout with its extracted wires, each corner loaded
with both and read one at a time, worst over the path groups:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - func setup at SS
     - 86.5 ps
     - 90.7 ps
   * - func hold at SS, FF
     - 20.2 ps, 10.5 ps
     - 17.7 ps, 10.5 ps
   * - shift hold at SS, FF (``scan_en`` free, as the repair times it)
     - 20.2 ps, 10.3 ps
     - 17.7 ps, 10.5 ps
   * - design area
     - 26,388 um2
     - 26,286 um2

On the layout after the fix, ``signoff run --only slack,electrical`` passed
both groups (45 and 13 items) with ``setup_slack_ns=0.095883`` and
``hold_slack_ns=0.01005``, against 0.091622 and 0.009574 in
runs/signoff.csv. ``make check-scan`` with the ECO's netlist and
``scan_chains_cts.txt`` passed (8 chains, 14,336 flip-flops, 18,016 bits),
and ``make equiv-final`` ended EQUIVALENT. ``make check-layout`` passed its
insertion, views and notch checks. The memory clock pins now arrive at
112.4 to 195.1 ps at SS (mean 168.1 ps), against 162.2 to 245.9 ps in
runs/memory-gating.rst, and the registers at up to 320.8 ps.

What stays
----------

The memory buffers left after the fix come from the gap between placement
estimates and routed wires on the long memory clock nets. The grid memory
0's clock pin went from 118.6 ps at FF after the tree to 136.7 ps at
global routing, and the 256x128 memory's from 132.6 ps to 102.7 ps and then
92.8 ps routed, whose read data registers then took 216 buffers in the
routed repair. Moving the leaves again after global routing would meet this,
but the stock global route stage repairs before its hook. Chains stitched
by gate at placement would cut the 1,017 crossings, at the cost of a
placement run.

On release 2.2
--------------

The figures above are from release 2.1's netlist. A development build of
release 2.2 with the word registers fenced in their channels counted 751
hold buffers (scan 166, functional 407, memory 178). That build missed the
clock and scan enable slew limits, and release 2.2 keeps the word regions
for the placement only. ``make hold-count`` on the layout of commit
``6e1a6a7`` (final DEF sha256 16ca372f), before the fix below, gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode
     - Scan
     - Functional
     - Memory
     - Total
   * - placement
     - func
     - 0
     - 0
     - 108
     - 108
   * - clock tree
     - func
     - 32
     - 154
     - 120
     - 306
   * - global routing
     - func
     - 39
     - 138
     - 1,520
     - 1,697
   * - routed repair
     - func
     - 38
     - 48
     - 0
     - 86
   * - routed repair
     - shift
     - 3
     - 14
     - 0
     - 17
   * - total
     -
     - 112
     - 354
     - 1,748
     - 2,214

The scan class fell from release 2.1's 329 to 112 and the functional
class from 386 to 354. 72 of the 83 scan steps with buffers still cross
between gates (median skew 2.5 ps at SS, 2.8 ps at FF). The memory class
was the regression: nearly all of the 1,520 buffers at global routing sat on
the write data of the four grid memories (``u_grid_buffer.gen_macro[0..3]``),
on 1,011 memory pins in all.

Cause
~~~~~

The routing fix of runs/route-pinch.rst placed each grid memory's word
registers in its own channel, beside its pins. In release 2.1 many of them
stood far away (memory 2's ``wd_in[216]`` was driven from x = 51 um), and
the wire gave each write bit its hold delay. Beside the pin the path is the
register's clock-to-output and one inverter, about 50 ps at FF, against the
memory's hold of 50 ps and the 8 ps uncertainty. One bit of grid memory 3
on the clock tree's database of ``6e1a6a7``, at FF:

.. code-block:: text

   154.1  u_grid_buffer.macro_write_data[3][7]$_DFFE_PP_/CLK   (behind clockgate$_98, 32 registers)
   205.4  u_grid_buffer.gen_macro[3].u_sram.u_macro/wd_in[7]   data arrival
    93.0  memory_clock_leaf_3/Y                               (the leaf, moved to the top of the tree)
   146.6  u_grid_buffer.gen_macro[3].u_sram.u_macro/clk       (22.1 ps of wire to the gate, 27.2 ps of ICGx5)
   195.3  data required (8.0 uncertainty, -9.3 reconvergence, 50.0 hold)
    10.1  slack

The leaf moves of ``flow/cts_post.tcl`` had already taken each grid
memory's clock to the top of the tree, so the memory could come no earlier.
Its clock still passes a long wire from there and its own gate, and arrives
only 7.5 to 27.9 ps before its write registers' at FF (grid memories 0, 2
and 3: 125.0, 143.7 and 146.6 ps against 152.9, 157.0 and 154.1 ps). With the global router's wires the slack fell
under the repair's margin of 5 ps on most bits, and each bit took one or two
buffers.

Fix
~~~

The write registers' clock comes later instead. ``flow/memory_write_skew.tcl``,
run in the clock tree hook after the leaf moves, finds for each memory input
still under the 30 ps target the clock gate of its register, and puts a
``BUFx2`` between that gate and its branch, one step at a time and on every
such gate at once. A step is taken back on a gate where its registers' setup
(on their inputs and on the paths they launch) falls under the 60 ps floor,
where their clock at SS passes 340 ps (``CFR_WRITE_ARRIVAL_CAP``, 10 ps
inside the insertion limit of 350 ps), or where the inputs gain nothing. The
grid memories' leaf wires also take the trunk's wide rule
(``CFR_MEMORY_WIDE_LEAF``), which brings their clocks earlier at routing.
Each step was judged at global routing on the layout of ``6e1a6a7``:

.. list-table::
   :header-rows: 1

   * - Build
     - Delay cells
     - Hold buffers, global routing
     - Hold buffers, all stages (scan, functional, memory)
   * - ``6e1a6a7``
     - 0
     - 1,697
     - 2,214 (112, 354, 1,748)
   * - write delays, cap 330 ps
     - 10 on 25 gates
     - 1,112
     - not counted
   * - write delays, cap 340 ps, wide leaf wires on all 11 memory clocks
     - 24 on 25 gates
     - 363
     - 959 (118, 546, 295)
   * - the same without wide leaf wires
     - 24 on 25 gates
     - 671
     - 1,157 (117, 344, 696)
   * - wide leaf wires on the grid memories only (release 2.2)
     - 24 on 25 gates
     - 183
     - 699 (114, 374, 211)

Without the wide wires, grid memory 3 alone took 498 buffers at global
routing. With them on every memory, the IFFT's 256x128 memory clocked
earlier, and its read data registers took 179 buffers. The cap binds: the
clock tree's estimate of the write registers' latest clock (329.4 ps) came
within 2 ps of the routed figure (327.9 ps) in the 330 ps trial, and the
release layout's latest clock at SS is 330.5 ps.

``make hold-count`` on the release layout (final DEF sha256 4a59f513,
the same in the development build and the release run):

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode
     - Scan
     - Functional
     - Memory
     - Total
   * - placement
     - func
     - 0
     - 0
     - 108
     - 108
   * - clock tree
     - func
     - 34
     - 157
     - 88
     - 279
   * - global routing
     - func
     - 44
     - 132
     - 7
     - 183
   * - routed repair
     - func
     - 35
     - 70
     - 6
     - 111
   * - routed repair
     - shift
     - 1
     - 15
     - 2
     - 18
   * - total
     -
     - 114
     - 374
     - 211
     - 699

The hold buffers fall from 2,214 to 699, and below release 2.1's 1,865.
76 of the 86 scan steps with buffers still cross between gates. The memory
buffers left stand mostly on the IFFT's 256x256 memory (73 in the routed
layout, 69 of them from the clock tree stage and before). Its write
registers share the IFFT pair's unit gate with about 1,000 other registers,
whose setup slack (20.3 ps in the hook's estimate) leaves no room for a
delay. The
functional class keeps the ingress registers behind the ``s_axis`` inputs
(about 130), whose input delay is 0 at the mean clock arrival.
