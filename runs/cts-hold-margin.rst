Hold margin of the clock tree stage
===================================

The first clock tree run repaired setup and hold at both corners with a hold
margin of 15 ps. It met both, but the hold repair inserted 9,028 buffers for
6,017 endpoints, four times the count that the memories' inputs need.

.. code-block:: text

   [INFO RSZ-0046] Found 6017 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9028 hold buffers.

A probe of the tree before repair sorted the endpoints by hold slack at the
fast corner. The memories' inputs miss by up to 60 ps, since a memory asks
for 50 ps of hold and is clocked at the same time as the registers that
feed it. Most register endpoints meet hold, but 4,683 of them do so by less
than 15 ps, and every one of these took buffers only to reach the margin.

.. list-table::
   :header-rows: 1

   * - Hold slack before repair
     - Memory inputs
     - Register inputs
   * - below -30 ps
     - 73
     - 21
   * - -30 to 0 ps
     - 922
     - 156
   * - 0 to 15 ps
     - 88
     - 4,683

The margin was lowered to 5 ps, which the routed layout keeps (sign-off read
8.5 ps of hold slack at the fast corner after the first route).

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin
     - Endpoints repaired
     - Hold buffers
     - Setup slack
     - Hold slack
   * - ``cts-hold-margin-15``
     - 15 ps
     - 6,017
     - 9,028
     - 12.1 ps
     - -0.2 ps
   * - ``cts-hold-margin-5``
     - 5 ps
     - 1,732
     - 5,313
     - 12.1 ps
     - 5.8 ps

Both runs had the root of ``clk_core`` at the port and used placement
estimates. Each memory input still takes about three buffers, so the count
stays above the 1,800 that the memories alone would need if each buffer
gave more delay. The platform bars the delay cells (``HB*xp67``), which
would lower it.
