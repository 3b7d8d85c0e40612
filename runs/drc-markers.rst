DRC markers by rule and cause
=============================

Sign-off runs the flow's KLayout deck for ASAP7 on 108 of the block's 540
windows of 10 um, drawn at random with more weight where the signal wires
are dense, and judges no marker in the rules that stock blocks break too.
Those markers are still counted, and this record says which shapes make
them. The grid of commit ``accd79e`` removes the grid's own markers in two
of its four rules. Narrower M7 straps remove a third, but they would change
the block's supply pins and are not committed.

Method
------

``scripts/drc_by_cause.py`` reads the markers (sign-off's
``drc/violations.txt`` or the deck's ``.lyrdb``) and holds each against four
kinds of shape on the layers that its rule names:

.. list-table::
   :header-rows: 1

   * - Kind
     - Shapes
   * - cells
     - the standard cells' own layout, below the top cell of the GDS
   * - memories
     - the memories' LEF pins, placed as in the DEF
   * - grid
     - the DEF's special wiring of VDD and VSS, wires and vias
   * - router
     - every other wire and via of the top cell

A spacing marker may be a single edge of the pair, so it reaches 25 nm round
itself, and 50 nm for the tip-to-tip rules (S.3 and S.4), which size the
wires by 48 nm before they measure. Markers inside a memory's pins on their
own layer are left out, as sign-off leaves them out.

``scripts/drc_windows.py`` runs the deck on chosen windows of a layout. The
grid alone was judged on the floorplan (``make floorplan``, streamed by the
flow's ``def2stream.py``, the memories' pins drawn in with
``drc_by_cause.py --write-pins``) in 14 windows that cover open rows, the
interiors and edges of all five memory kinds, the channel, the notch's
walls, a corner and the north and east edges. Their lower left corners,
each window 10 um square, are (20, 20), (60, 60), (10, 140), (60, 100),
(50, 130), (95, 150), (120, 20), (150, 10), (205, 120), (195, 150), (0, 0),
(40, 181.16), (257.84, 20) and (220, 80).

.. code-block:: text

   $PYTHON_EXE scripts/drc_by_cause.py build/signoff/cfr/drc/violations.txt \
       --gds LAYOUT.gds --def LAYOUT.def --lef MEMORY.lef ...
   $PYTHON_EXE scripts/drc_by_cause.py --gds 2_floorplan.gds --def 2_floorplan.def \
       --lef MEMORY.lef ... --write-pins floorplan_pins.gds
   $PYTHON_EXE scripts/drc_windows.py floorplan_pins.gds build/signoff/cfr/drc/deck.drc \
       FOLDER --window 20 20 30 30 --window 60 60 70 70 ... -j 4
   $PYTHON_EXE scripts/drc_by_cause.py FOLDER/markers.txt --gds 2_floorplan.gds ...

Markers by rule
---------------

The rebuilt layout is that of commit ``82a33d5`` (``runs/ir-grid.rst``,
``runs/signoff.rst``). The second layout was built again from commit
``7ee521d`` in a worktree with ``make eco`` on four cores. Its repairs matched
``runs/route-second.rst`` (777 and 106 hold buffers in the ECO, no router
violation), and ``signoff run ... --only drc -j 4`` on a copy of
``signoff/cfr.toml`` pointed at it gave the recorded 48,682 markers in 13
rules.

.. list-table::
   :header-rows: 1

   * - Rule
     - Rebuilt
     - Second
     - Markers touch
     - Cause
   * - V6.M7.AUX.2
     - 56,038
     - 7,425
     - grid
     - V6 arrays of 3 x 7 cuts under the 0.544 um M7 straps
   * - V4.M5.AUX.2
     - 26,668
     - 12,553
     - grid
     - two V4 cuts under each 0.12 um M5 strap, in the rail stacks and on
       the memories' pins
   * - V2.M3.AUX.2
     - 12,140
     - 6,081
     - grid
     - the middle V2 cut of three in the rail stacks
   * - V5.M6.AUX.2
     - 11,200
     - 7,189
     - grid 6,126 and 1,408, router 5,074 and 5,781
     - every V5 cut that is not at an M6 line end
   * - M1.S.2
     - 6,785
     - 6,515
     - cells, 27 and 29 with the router's V1 pads
     - the kit's cells and their abutment
   * - LIG.S.4-5
     - 6,783
     - 6,516
     - cells
     - the kit's cells
   * - M4.S.5
     - 1,277
     - 1,546
     - router, 56 and 52 with a grid pad
     - parallel run on adjacent tracks, a rule the router is not given
   * - LIG.LISD.S.7
     - 452
     - 462
     - cells
     - the kit's cells
   * - M5.S.5
     - 229
     - 238
     - router
     - parallel run on adjacent tracks
   * - V0.S.1
     - 116
     - 121
     - cells
     - the kit's cells
   * - M4.S.3
     - 66
     - 9
     - grid and router
     - a wire end on the track next to a grid M4 pad
   * - GATE.S.1
     - 44
     - 22
     - cells
     - the kit's cells
   * - M4.S.4
     - 20
     - 5
     - grid and router
     - as M4.S.3
   * - V1.S.4
     - 2
     -
     - cells
     - the kit's cells
   * - LIG.SDT.S.8
     - 1
     -
     - cells
     - the kit's cells
   * - Total
     - 121,821
     - 48,682
     -
     -

No marker touched a memory pin. The second layout's grid had M7 straps
every 10.8 um and M5 and M6 straps every 5.4 um for each rail and no
memory grid, so 65,429 grid vias against 173,866, which is why the rebuilt
layout has two and a half times the markers.

The grid's rules
----------------

The AUX.2 rules ask a via cut to be as wide as its upper metal, across that
metal's length. The deck finds it by a zero enclosure on an edge of the cut:
a cut that meets an edge of its upper metal passes, and a cut that stands
clear of both is flagged. A strap wider than one cut therefore passes only
the cuts at its edges. The deck takes the vertical edges for M5, M6 and M7.
M5 and M7 run vertically, so those are the sides of the strap, but M6 runs
horizontally, and its vertical edges are its line ends, so every V5 cut
that is not at an M6 line end is flagged, whatever its size. The router's
own V5 cuts make up about half of V5.M6.AUX.2 for that reason.

.. list-table::
   :header-rows: 1

   * - Cuts at a crossing
     - Former grid
     - Grid of ``accd79e``
   * - V2, rail stack
     - 3 in a 90 nm M3 pad, the middle one flagged
     - 2, flush with a 54 nm pad
   * - V3, rail stack
     - 2, pad 80 nm wide
     - 1, on an M3 track
   * - V4, rail stack
     - 2 of 24 nm in the 0.12 um strap, both flagged
     - 1 bar of 216 x 24 nm, the strap's width
   * - V4, memory pin
     - 2 of 24 nm in the 0.12 um strap, both flagged
     - 2 bars of 216 x 24 nm
   * - V5
     - 2 bars of 24 x 288 nm, both flagged
     - the same
   * - V6
     - 3 x 7 of 32 nm in the 0.544 um strap, all flagged
     - the same

Fix
---

``flow/pdn.tcl`` now draws the M5 straps, in the core and over the
memories, 0.216 um wide in place of 0.12 um. That is the width of the kit's
wide M4 to M5 via rule (``M5_M4widePWR0p864``), whose single bar cut fills
the strap's width. The rail stacks from M2 to M5 take at most two columns of
cuts and put their V3 on an M3 track (``-max_columns 2 -ongrid {M3}``).
Their two V2 cuts then end flush with the M3 pad, and the single V3 leaves
that pad the widest M3 of the stack. Two V3 cuts, as before, widen the M3
to 80 nm and leave the V2 cuts inside it. The M5 to M6 vias keep two V5
bars for each crossing, as before, because more bars would only add
V5.M6.AUX.2 markers. The pdn step no longer warns about M4 to M5 vias that
it could not place on memory pins (164 PDN-0110 warnings before).

Grid alone, 14 windows of the floorplan (``drc_windows.py`` with the deck
of the rebuilt layout's sign-off):

.. list-table::
   :header-rows: 1

   * - Rule
     - Former grid
     - Grid of ``accd79e``
     - And M7 at 0.288 um, two for each rail every 2.7 um
   * - V6.M7.AUX.2
     - 7,338
     - 7,338
     -
   * - V4.M5.AUX.2
     - 4,252
     -
     -
   * - V5.M6.AUX.2
     - 1,228
     - 1,229
     - 1,229
   * - V2.M3.AUX.2
     - 893
     -
     -
   * - Total
     - 13,711
     - 8,567
     - 1,229

No other rule gained a marker. No grid shape lies in the notch, before or
after (``drc_by_cause.py --keep-out 200.88 127.44 267.84 191.16``).

Routed layouts
--------------

The whole flow was built on commit ``7e674bf`` with each grid
(``make eco CORES=4`` in a worktree), and sign-off's deck ran on each
(``signoff run ... --only drc -j 4``). The former grid gave 124,407 markers
there, against 121,821 on the rebuilt layout.

.. list-table::
   :header-rows: 1

   * - Rule
     - Former grid
     - Grid of ``accd79e``
     - And the M7 grid below
   * - V6.M7.AUX.2
     - 56,421
     - 56,468
     -
   * - V4.M5.AUX.2
     - 26,861
     -
     -
   * - V5.M6.AUX.2
     - 13,308 (grid 6,149)
     - 14,320 (grid 6,234)
     - 13,869 (grid 6,206)
   * - V2.M3.AUX.2
     - 12,272
     -
     -
   * - M1.S.2
     - 6,501
     - 6,378
     - 6,454
   * - LIG.S.4-5
     - 6,496
     - 6,363
     - 6,434
   * - M4.S.5
     - 1,647 (74 at a grid pad)
     - 1,639 (112 at a grid pad)
     - 1,705 (120 at a grid pad)
   * - LIG.LISD.S.7
     - 392
     - 382
     - 380
   * - M5.S.5
     - 286
     - 338
     - 342
   * - V0.S.1
     - 107
     - 105
     - 102
   * - M4.S.3
     - 82
     - 50
     - 61
   * - M4.S.4
     - 20
     - 20
     - 23
   * - GATE.S.1
     - 11
     - 22
     - 66
   * - V1.S.4
     - 2
     - 2
     - 2
   * - LIG.SDT.S.8
     - 1
     - 1
     - 1
   * - Total
     - 124,407 in 15 rules
     - 86,088 in 13 rules
     - 29,439 in 12 rules

With the grid of ``accd79e`` the grid's V4 and V2 markers are gone from the
routed layout too, and no rule beyond the stock ones appeared. The V4 bar's
M4 pad in the rail stacks is 216 nm long against 104 nm, so more of the
router's M4 wires end beside one on the next track, and M4.S.5 at a grid pad
rose from 74 to 112. The other rules moved within what a new draw of windows
and a new placement give.

Routing and timing
------------------

Each grid was built twice, the second time with the core's M5 straps 48 nm
further east (``-offset 0.348``). The move keeps the straps' metal and their
share of the tracks, but placement then starts from other congestion, so
the pair shows how far two builds of one grid differ. Setup and hold slack from sign-off come from ``signoff
run ... --only slack -j 4``. The other figures are the flow's, at the ECO
and at global route.

.. list-table::
   :header-rows: 1

   * - Grid
     - Clock latency (skew), ps
     - Setup / hold after the ECO, ps
     - Sign-off setup / hold, ps
     - M5 / M6 / M7 use
     - Gcell edges over capacity
   * - Former
     - 267 to 285 (18.0)
     - 66.1 / 8.6
     - 63.4 / 8.5
     - 13.6 / 28.2 / 8.5 %
     - 254
   * - Former, M5 moved
     - 262 to 285 (22.1)
     - 23.5 / 8.9
     - 29.3 / 8.8
     - 14.7 / 28.7 / 10.0 %
     - 395
   * - ``accd79e``
     - 268 to 287 (18.7)
     - 30.3 / 9.2
     - 35.9 / 9.1
     - 15.4 / 27.1 / 11.5 %
     - 279
   * - ``accd79e``, M5 moved
     - 273 to 295 (21.7)
     - 26.7 / 9.9
     - 31.8 / 9.7
     - 16.2 / 26.9 / 12.2 %
     - 254
   * - M7 grid alone
     - 265 to 283 (17.4)
     - 22.8 / 9.4
     -
     - 16.0 / 28.1 / 1.6 %
     - 323
   * - ``accd79e`` and M7 grid
     - 280 to 332 (52.1)
     - 22.8 / 9.1
     -
     - 17.4 / 27.6 / 2.5 %
     - 478

Every build routed with no router violation after the ECO. The two builds
of the former grid differ by 34 ps in sign-off setup slack, and both builds
of ``accd79e`` lie between them, so these runs show no timing cost of the
grid. Its M5 straps leave the router 15% fewer M5 tracks (776,409 against
908,128 in global route), and its M5 use rises by about 2 points.

The M7 grid
-----------

V6.M7.AUX.2 goes only with M7 straps 0.288 um wide, the width of the kit's
wide M6 to M7 via rule (``M7_M6widePWR1p152``), whose bar cuts fill the
strap's width. The spacing of those bars must be set with
``-cut_pitch {0.34 0.078}``, since the rule's own pitch leaves them 34 nm
apart against the 45 nm of V6.S.1-2-3. Two such straps for each rail every
2.7 um (``-width 0.288 -spacing 0.387 -pitch 1.35``) hold the metal of one
0.544 um strap, and with that grid the routed layout broke no grid rule but
V5.M6.AUX.2. It is not committed, because it changes the block's supply
pins, which doc/integration.rst (Power) and doc/specification.rst give as
0.544 um straps every 2.7 um for each rail. It also takes a quarter of the
router's M7 tracks (332,823 against 448,257 in global route), so the
router all but leaves M7 and crowds M6, with up to 478 gcell edges over
capacity.

Open
----

The grid of ``accd79e`` was judged for IR drop only at the committed feed
points, in the release run of commit ``e6664a8`` (``runs/release-1.0.rst``),
whose layout is the ``accd79e`` build above: 1.56% on VSS (10.9 mV), against
1.74% with the former grid. Its M5 straps carry 1.8 times the metal, and
each rail stack has a 216 x 24 nm V4 bar in place of two 24 nm cuts, but
two V2 cuts and one V3 in place of three and two. The other heights of the
chip's M8 lines (``make ir-column``) were not run on it.

The deck's windows are drawn again for each layout, from its own signal
wires, so counts of different layouts come from different windows. The
grid's markers are spread evenly, and the cells' markers follow the rows,
so the counts compare well, but no single window was compared.

V5.M6.AUX.2 stays, from the grid and from the router alike.
