Hold repair at its cause
========================

The signed-off layout of commit ``82a33d5`` carried 7,398 hold buffers, a
tenth of its cells, against about 1,800 planned. Two causes were found in
the clock tree stage of the new RTL (commit ``e23988a``, registered
``s_axis_tready``), whose repair inserted 4,728 hold buffers for 1,615
endpoints.

Memories clocked late
---------------------

Each memory clock pin had a leaf of its own beside the nearest register
leaf, so the memory was clocked with, or after, the registers that feed
it, while it asks for 50 ps of hold. With placement estimates the latest
clock pin of the block was a memory's (344.5 ps at SS against 238.5 ps at
the earliest register). The leaf now moves up the tree one level at a time
while the memory's inputs miss hold and its inputs and outputs keep 60 ps
of setup, which covers the access time and the 10% derate of the
typical-only views (``flow/cts_post.tcl``, ``CFR_MEMORY_SETUP_FLOOR``).
Most memories took two levels, which the tree's shallow top allows. The
four that still miss reach the root's net.

.. code-block:: text

   memory clock u_grid_buffer.gen_macro[3]...: 2 levels up, arrival 297.8 to 227.5 ps, hold slack 18.0, setup slack 556.5
   memory clock u_ifft.g_pair[0]...g_ram128...: 2 levels up, arrival 324.2 to 254.7 ps, hold slack -14.8, setup slack 522.6
   memory clock u_ifft.g_pair[1]...g_regfile128.../wclk: 2 levels up, arrival 356.0 to 285.8 ps, hold slack -31.2, setup slack 546.4

With the taps alone (the flow of commit ``6d65362`` without
``flow/scan_reorder.tcl``) the tree stage found 790 endpoints and inserted
2,450 hold buffers, and the routed layout held 4,264.

Scan chains across the tree
---------------------------

Of the 562 endpoints that still missed hold at FF after the taps, about
490 were scan inputs (``SI``). Chains were stitched by location after the
first placement, before the tree existed, so a shift step often went from
a flop on one leaf to a flop on a later one. Once the tree stands, each
chain now keeps its flops, its first and its last, and visits the flops
of one clock net together, the latest net first
(``flow/scan_reorder.tcl``). Chains pass 48 to 81 clock nets each. The
final netlist's chains are written to ``scan_chains_cts.txt``, and the
scan shift check passes on them (8 chains, 14,280 flops). The tree stage
then found 165 endpoints and inserted 728 hold buffers, global routing 301
and the ECO 85. Placement wire length did not grow (424,775 um against
432,426 um before).

Results
-------

Before is the signed-off layout of commit ``82a33d5`` (its figures from
``runs/signoff.rst``); after is the layout of commit ``6d65362``, timed by
``signoff run --only slack,power,clocks,electrical`` (all four passed).
Cells count the logic without taps, fill and decap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Memory taps
     - Taps and scan order
   * - Hold buffers
     - 7,398
     - 4,264
     - 1,206
   * - Cells
     - 67,687
     - 63,769
     - 60,845
   * - Cell area (um2)
     - 10,386
     - 10,079
     - 9,884
   * - Power (mW)
     - 70.4
     - not run
     - 69.5
   * - Setup at SS (ps)
     - +59.7
     - +15.0 (flow)
     - +63.4
   * - Hold at SS / FF (ps)
     - +7.2 (worst)
     - +9.8 (flow)
     - +26.1 / +8.5
   * - Register clock arrival at SS (ps)
     - up to 327.8
     - not run
     - 265.1 to 328.5, mean 291.7
   * - Memory clock pins at SS (ps)
     - with the registers
     - not run
     - 214.3 to 294.2

The arrivals come from the routed layout's extracted parasitics. The
remaining hold buffers are mostly on the scan inputs' port paths and on
paths whose ends lie under 5 ps of the margin after extraction. The
kit's delay cells (``HB*xp67``), which the platform bars with all
fractional-drive cells, were not needed and stay barred.

With the grid of ``runs/drc-markers.rst`` the release layout of commit
``e6664a8`` holds 1,456 hold buffers, with setup 35.9 ps and hold 9.1 ps
(runs/release-1.0.rst). Builds of one grid differ by up to 34 ps of setup
slack (runs/drc-markers.rst, Routing and timing).
