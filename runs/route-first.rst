First routed layout
===================

The first run through the ECO stage routed the design clean and met the
functional constraints at every corner, but sign-off found the reset
synchronizers' removal missed in scan shift, and parasitics missing on the
scan chains' end buffers.

Clock tree and routing
----------------------

The tree builder put the root of ``clk_core`` at the port, and the first
branching buffer 86 um into the core. ``flow/cts_pre.tcl`` now inserts a
``BUFx24`` at the centroid of the 14,068 registers (124.5, 65.9 um), and the
builder keeps it and buffers the port's wire up to it. The nine memory clock
pins were taken off before the tree was built, and each got a leaf cell of
its own beside the nearest leaf of its clock afterwards.

.. code-block:: text

   [INFO CTS-0901]  Latency 274.6 - 310.0 ps, skew 35.5 ps, largest slew at a register 34.9 ps, wire 17976 um
   [INFO CTS-0901]  Latency 122.8 - 127.6 ps, skew 4.8 ps, largest slew at a register 31.2 ps, wire 400 um
   [INFO RSZ-0032] Inserted 5123 hold buffers.

Global routing left 53 gcell edges over the adjusted capacity and none over
the tracks there are, and detailed routing ended with no violation after 17 s.

Extraction in the ECO
---------------------

The first ECO read hold as -33.9 ps at the grid memories before its repairs
and 2.7 ps after them. Neither figure had seen the extracted wires, which
reach the timer only through a SPEF. The final report of that layout, which
reads its SPEF, gave -3.6 ps of hold at a memory input. Every script that
times a routed layout now writes the SPEF and reads it back, and the ECO then
added 744 hold buffers and rerouted them clean.

Sign-off
--------

``signoff run signoff/cfr.toml --only slack,electrical,clocks`` passed the
clocks and electrical checks and all functional slack, and failed removal in
scan shift at every corner:

.. code-block:: text

   fail removal/shift/SS: -0.028555 ns (at least 0), rst_ring_n to u_ring_reset.stage1$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
   fail removal/shift/TT: -0.025162 ns (at least 0), rst_core_n to u_core_reset.stage2$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
   fail removal/shift/FF: -0.022252 ns (at least 0), rst_core_n to u_core_reset.stage2$_DFF_PN0_/RESETN; 4 of 4 endpoints miss

In functional mode the resets carry no hold check, so no repair saw these
paths. In shift mode ``test_mode`` takes the synchronizers out, and the reset
pins reach their four flip-flops through two cells. The ECO now repairs hold
and removal a second time on the shift constraints.

The timer also warned 100 times that it could not find
``scan_out\[N\]_chain_buffer`` from the SPEF in the netlist. The buffers that
scan stitching puts at the ends of the chains had brackets in their names,
and are now named ``scan_out_N_chain_buffer``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout
     - Sign-off
   * - Setup slack, functional, SS
     - 29.9 ps
     - 34.8 ps
   * - Hold slack, functional, FF
     - 5.9 ps
     - 8.5 ps
   * - Removal slack, shift, SS
     - not timed
     - -28.6 ps
   * - Mean clock latency of ``clk_core``, SS
     -
     - 248 ps
   * - Clock skew
     -
     - 40.5 ps
   * - Router violations
     - 0
     -
