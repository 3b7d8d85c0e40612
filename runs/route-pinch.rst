Global routing at the grid channels
===================================

The four grid memories stand along the north edge as two facing pairs, and
each pair's pins face a channel of 21.4 um, of which 13.4 um between the
halos takes cells. A memory's pins are on M4 along that edge, ``rd_out``
in its lower 37 um and ``wd_in`` above. Over a memory M1 to M4 are
obstructed, so M6 is the only layer along x there. Every word of the write
broadcast goes to all four memories and every read word returns from all
four, so each pair's buses leave its channel at the south end, the mouth,
and turn there.

Release 2.1's global routing ended its first route with 323 tracks over on
311 edges and the stage with 243 on 187, all against the adjusted capacity
with tracks free:

.. code-block:: text

   [INFO GRT-9010] 311 gcell edges exceed the adjusted capacity by 323 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (150.5, 104.9) (152.8, 107.2) um: 107% of what detailed routing can fill; 0.1% of the die is above 100%.
   [INFO GRT-9010] 241 gcell edges exceed the adjusted capacity by 243 tracks; all have free tracks.

Causes
------

The capacity and usage of every gcell were read from the saved
``5_1_grt.odb`` and set beside the placement. The tightest area is the
south-west corner of the east pair's mouth, where the layers along y were
full and the pair's read-return cells stood at a density of 0.48, but it
held only 3 of the 243 tracks. The overflow lay in three places.

.. list-table::
   :header-rows: 1

   * - Place
     - Tracks over, end of stage
     - Cause
   * - over memories 1 and 2, y 160 to 191 um
     - 156 (M6 98, M4 30, M2 28)
     - 568 nets cross the two inner memories, where M6 is the one layer
       along x. 261 of them are memory pin nets whose register stood in the
       other pair's channel (memory 2's ``wd_in[216]`` was driven from
       x = 51 um), 87 feed such a register, 74 are the write broadcast.
   * - west wall of the ring channel's region, x 92 to 93 um
     - 57 (M4 36, M2 16)
     - The region's name patterns catch the registers of the ring node,
       the strobe stage and the configuration crossing, not their gates,
       which synthesis numbers. The gates packed against the wall from
       outside, so every register's wires crossed it.
   * - the rest, mouths included
     - 30
     - mostly M6

The flow's own global-route settings were also not in force. The floorplan
stage reads ``FASTROUTE_TCL`` and the database keeps what it sets, but the
variable was set for the back end only, so the floorplan sourced the
platform's file and ``flow/fastroute.tcl`` reached only the ECO.

Fixes
-----

- ``FASTROUTE_TCL`` is set in ``flow/config.mk``, so the floorplan reads the
  flow's settings, the clock trunk's ``M6-M7`` among them.
- ``flow/macros.tcl`` keeps each grid memory's word registers in its
  pair's channel, above the mouth. They are found from the memory's pins
  (the register on each input pin, through its inverter, and the register
  on each output pin), with every gate that serves one of them alone
  (``flow/group_gates.tcl``).
- ``flow/channel.tcl`` joins the ring channel's single gates to its group in
  the same way.
- The mouths have no rows. A soft blockage there took in about 1,100 of the
  repair's buffers and 68 clock gates (counted on the saved global route),
  whose pins took the tracks that the buses pass through, and a hard
  blockage fails the placement check because it lies over the rows' end
  cells.
- ``flow/fastroute.tcl`` keeps a quarter of M2 and M4 for pin access, a
  fifth of M3 and a tenth of M5 to M7. Every edge over had tracks free, the
  layers along y carry the buses through the mouths where no cell stands,
  and above M4 the wires pass through.

Results
-------

Each step was judged at global routing (place, clock tree and the global
route stage at 8 threads) on release 2.2's netlist, whose IFFT delay lines
are circular buffers (runs/delay-lines.rst). The first two rows are release
2.1's netlist.

.. list-table::
   :header-rows: 1

   * - Build
     - First route
     - End of stage
   * - release 2.1
     - 323 on 311 edges
     - 243 on 187 edges
   * - settings read at the floorplan, a soft blockage in the mouths, ring
       gates joined, M5 to M7 at 15%, on release 2.1's netlist
     - 171
     - 136
   * - the same with word registers in their channels, release 2.2's
       netlist
     - 50
     - 84
   * - the read return placed between the centre and the east mouth
       (taken back)
     - 60
     - 138
   * - M3 at 20%, M5 to M7 at 10%
     - 17
     - 47
   * - mouths without rows
     - 33 on 33 edges
     - 23 on 23 edges
   * - word regions for the placement only, removed after detailed
       placement (commit ``6e1a6a7``)
     - 78 on 71 edges
     - 17 on 17 edges
   * - the same with the memory write delays of runs/hold-by-class.rst
       (release 2.2)
     - 72 on 72 edges
     - 56 on 56 edges
   * - M6 without reserve over the memories, a tenth kept outside them by
       region, at the global route stage only (taken back)
     - 423 on 177 edges
     - 96 on 87 edges
   * - M6 reserve a twentieth everywhere, at the global route stage only
       (trial on the release's clock tree database)
     - 55 on 53 edges
     - 26 on 26 edges
   * - M6 without reserve, at the global route stage only (trial)
     - 50 on 44 edges
     - 11 on 11 edges

The read return moved away from the east mouth gave more overflow, not
less. Its cells combine the east pair's two read words with the west pair's
result, so the east mouth carries two read words either way. With word
registers beside their pins, the east mouth carries 512 read nets against
the west mouth's 256, plus 512 write nets each.

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 2.1, first route
     - Release 2.2 at 33, first route
   * - M2
     - 67
     - 4
   * - M3
     - 5
     - 17
   * - M4
     - 87
     - 4
   * - M5
     - 1
     - 3
   * - M6
     - 157
     - 0
   * - M7
     - 6
     - 5

The maps are drawn by ``scripts/congestion_map.py`` from the global
router's report at the end of the stage
(``congestion_post_recover_power.rpt``), over the memories of the final
layout: release 2.1's from its development build, release 2.2's from the
release layout (final DEF sha256 4a59f513), with every memory's LEF read
for the sizes.

.. image:: figures/route-pinch-before.png

.. image:: figures/route-pinch-after.png

Release 2.1's 243 tracks lie over the inner memories and on the ring
channel's west wall, all along x. Release 2.2's 56 are 50 along x in a few
gcell columns over the inner memories 1 and 2 (x = 75.2, 86.1, 117.4, 126.0
and 128.3 um, y = 137 to 190 um), where each edge has 1 to 6 tracks of M6
against 8 elsewhere over the memories, and 6 along y at the east pair's
mouth. Each is one track over. The column at x = 75.2 um holds an M7 strap
and its M6 to M7 vias; why these columns and not the others with straps lose
capacity was not traced. The nets there are the write broadcast's shared
selects and data (``rebuffer`` and ``load_slew`` nets from x = 45 to 155
um), which reach the muxes of all four memories' write registers.

The router ends its rounds once every edge over its reserve has tracks
free, so the last tracks lie in M6's reserve of a tenth over the memories,
where no wire goes down. A reserve kept outside the memories only, set by
region before the global route, gave more overflow, not less: 423 tracks at
the first route, most on the die's top row of gcells over the memories, so
it was taken back. The count at the end of the stage also depends on the
repairs: commit ``6e1a6a7`` ended at 17 after 1,697 hold buffers were put
in and their nets routed again, and release 2.2 at 56 after 183. Detailed
routing ends with 0 violations.

Without any reserve on M6 the first route still ends 50 tracks over, now
on M2 and M4 in the two top rows of gcells, the 1.3 um strip between the
grid memories' north edge (y = 189.84 um) and the die's edge, where the
crossing wires take the layers along x that the memories obstruct below. So the wires that
cross the inner memories along x need more than M6 over them and that
strip give after their reserves; no reserve setting alone removes the
overflow. These two trials were judged at global routing only and were
not taken into the release.

What stays
----------

Global routing still ends 56 tracks over (first route 72), so the target of
no overflow before detailed routing is missed. All of it is one track over
on single edges, in M6's reserve over the inner memories and at the east
mouth, with tracks free. More room there would need wider channels, which
move the memories of release 1.0's floorplan, a read return and write
broadcast built as one selection per pair, which changes the grid buffer's
RTL, or a reserve by region that the router takes as intended. None of
these was done.

Release 2.3
-----------

The release 2.3 layout was built again from a clean checkout of
``7336af1`` on 2026-12-23 (the same layout inputs as ``269b90e``; final DEF
sha256 a760642c, equal to the release's). Its global routing ends the first
route 41 tracks over on 41 edges and the stage 39 over on 39 edges, each
one track over, with none short of tracks:

.. code-block:: text

   [INFO GRT-9038] Overflow: 41 tracks on 41 gcell edges, 0 edges short of tracks.

The map is drawn by ``scripts/congestion_map.py`` from that build's
``congestion_post_recover_power.rpt``, over the memories of its final DEF.

.. image:: figures/route-pinch-2.3.png

The 39 edges lie where release 2.2's did. 35 are along x in the same gcell
columns over the inner grid memories 1 and 2 (x = 75.2, 86.1, 117.4, 126.0
and 128.3 um, y = 147 to 175 um), with 1 to 8 tracks of capacity each. One
is along x at x = 55.3 um, y = 170 um, in the west pair's channel. Three are
along y at the east pair's mouth (x = 147.6 to 152.8 um, y = 109 to 113 um).
The cause and the fixes that would clear it are those above; none was made.
