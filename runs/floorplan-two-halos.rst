Memories under the notch
========================

The IFFT's two memories hang from the notch's south wall. With the 256x256
memory at the notch's west corner and the 256x128 memory flush with the east
edge, 15.9 um lie between them, and the rows cut around their 4 um halos
leave pieces 7.9 um wide and 84 um tall. The power grid gave two taps there
no VSS strap:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VSS: 2 part(s) with 2 cell
   and 0 block pins. The largest: (238.140, 127.170) - (238.248, 127.449) um, ...

The short rows also take a pair of end taps each, which added 1,050 tap cells.

The fix places the 256x256 memory two halos west of the 256x128 memory, so
no row lies between them and the gap is a routing channel for the 256x128
memory's pins. The 256x256 memory then starts 7.9 um east of the notch's
west corner and still hangs wholly under the wall. The same rule keeps the
three memories on the south edge two halos apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Gap between the hanging memories
     - Tap cells
     - Cells cut off from VSS
   * - ``floorplan-notch-corner``
     - 15.9 um
     - 5,521
     - 2
   * - ``floorplan-two-halos``
     - 8.0 um
     - 4,471
     - 0

Both runs used the netlist of commit ``ea114fc``; the first was made from a
copy of the flow with the old position, outside the repository.
