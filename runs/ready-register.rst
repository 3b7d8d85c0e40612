Registered ready
================

On the layouts up to commit ``82a33d5``, ``s_axis_tready`` was a function of
``s_axis_tlast`` through two gates. In the column that is a path from the
beamforming block's ``tlast`` register through this block and back into the
beamforming block in one cycle, which the top must time across two blocks.
It was also the block's worst setup path after the ECO of the second layout
(runs/route-second.rst): with 376 ps of budget at each end, 40 ps of
reference arrival and 28 ps of uncertainty, 121 ps were left and the path
took 108 ps. The views check left it out, since it compared register paths
only.

Fix
---

``rtl/cfr_ingress.sv`` now drives the ready from a register, and
doc/interface.rst (Input stream) states the new timing. Beat 3,275 still
waits while the engine is busy, so the closing beat of a normal or long
symbol is accepted only when its processing can start, and the latency and
throughput are those of before. A short symbol whose ``tlast`` comes while
the engine is busy can no longer be refused, so it is accepted, its start is
held until the engine is free, and the ready stays low meanwhile; its
latency counts from the rise of the ready. The ready is also low in the
first cycle after ``rst_core_n`` is released.

The placed-design check (``flow/check_place.tcl``) now traces every input
other than the clocks and the two resets to the outputs in functional mode,
with ``scan_en`` and ``test_mode`` held at 0, and fails on any path. On the
routed layout of the previous RTL it failed as it should:

.. code-block:: text

   port to port: s_axis_tlast to s_axis_tready
   port to port paths checked from 57 inputs
   CHECK place: FAIL 1 faults

On the placed layout of the new RTL, and in the release run, it passes:

.. code-block:: text

   CHECK place: PASS no unconstrained endpoint, 9 legal macros, supplies joined, no input to output path

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (release run of ``e6664a8``)
   * - Input-to-output paths in functional mode
     - 1 (``s_axis_tlast`` to ``s_axis_tready``, ``82a33d5``)
     - 0
   * - Input-to-output arcs in the Liberty views
     - 1, not compared (``82a33d5``)
     - 0
   * - Worst setup path
     - ``s_axis_tlast`` to ``s_axis_tready``, 12.6 ps in the flow's report
       of the second layout (``7ee521d``)
     - ``u_excess.factor[2]`` to ``u_excess.re_low[14]``, 35.9 ps
   * - Cycles per symbol, workload
     - 36,862
     - 36,862
   * - Latency, worst over all runs
     - 36,861
     - 36,861

The bench's ``longshort`` run now closes one short symbol while the engine
is busy and one while it is free, and checks the ready's low window of the
deferred one (runs/mutants-survivors.rst names the bench commit).
