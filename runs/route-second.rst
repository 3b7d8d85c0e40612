Second routed layout
====================

The second run carries both fixes of the first routed layout (the shift-mode
repair in the ECO and the chain end buffers' names), and is the layout that
was signed off. It was made from commit ``7ee521d`` with ``make eco views``.

Stages
------

The root of ``clk_core`` stands at (125.4, 64.1 um). Before timing repair
the tree's arrivals read 265 to 303 ps at the slow corner, and setup missed
by 176 ps, almost all of it at the clock gates, which the tree reaches 160 ps
before the last register (CTS-0927). Repair after the tree met both.

.. code-block:: text

   [INFO CTS-0901]  Latency 265.0 - 303.3 ps, skew 38.3 ps, largest slew at a register 39.5 ps, wire 17920 um
   worst slack max -176.4
   worst slack min -48.9
   [INFO RSZ-0040] Inserted 487 buffers.
   [INFO RSZ-0032] Inserted 4861 hold buffers.

In the ECO, the functional hold repair took 777 buffers to bring the ends
under 5 ps up to the margin, and the shift-mode repair took 106 for the
removal of the reset synchronizers:

.. code-block:: text

   worst slack min 2.6
   [INFO RSZ-0032] Inserted 777 hold buffers.
   worst slack min -27.4
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 106 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack
     - Hold slack
     - Overflow
     - Router violations
     - Cell area
   * - Clock tree (placement estimate)
     - 4.1 ps
     - 5.1 ps
     -
     -
     - 26,903 um2
   * - Route (extracted)
     - 34.0 ps
     - 2.6 ps
     - 0
     - 0
     - 27,020 um2
   * - ECO (extracted)
     - 12.6 ps
     - 8.3 ps
     - 0
     - 0
     - 27,088 um2

Global routing left 34 gcell edges over the adjusted capacity, each with
free tracks, and none over the real capacity.

The worst setup path after the ECO is the feed-through from ``s_axis_tlast``
to ``s_axis_tready``, which the interface allows. Its budget is 376 ps at
each end, the reference register's arrival, late at launch and early at
capture, takes another 40 ps, and the uncertainty 28 ps, so 121 ps of the
period are left for the path. It needs 108 ps. The same path has a hold check
with no delay at either end, and the ECO's hold repair slowed it by sizing
the output buffer of ``s_axis_tready`` down from ``BUFx6f`` to ``BUFx2``,
which took the setup slack from 34.0 to 12.6 ps.

Own checks
----------

``make check-layout`` passed. Clock arrival at the slow corner, from the
SPEF, lies between 248.6 and 288.9 ps at the 14,077 sinks, and between 267
and 280 ps at the memories' clock pins. The Liberty views of all three
corners agree with the layout's own timing within 0.5 ps on all 220 port
arcs.
