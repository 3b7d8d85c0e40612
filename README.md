# Caliper-CFR

Caliper-CFR is the frequency-domain crest-factor reduction engine of one
transmit path of a 16T16R O-RAN radio unit, hardened as an ASAP7 macro that
the SoC arrays 16 times in one column. Each instance takes a 4,096-point
grid of 3,276 active subcarriers per OFDM symbol over AXI4-Stream, finds the
largest time-domain peaks with a 12-bit detection IFFT, subtracts weighted
cancellation tones in up to four iterations, and streams the corrected grid
out with a fixed latency. It runs at 1.0625 GHz (941 ps) at the SS corner.

![Floorplan](doc/floorplan.png)

The four grid memories stand along the north edge in two facing pairs, with
the ring and strobe channel between them. The IFFT's two large delay-line
memories sit under the notch, which belongs to the top, and the three small
ones on the south edge. Cells are coloured by unit. The routed layout is in
`doc/layout.png`. Both pictures come from the release 1.0 layout. The
activation change (release 1.2) adds 407 cells in the channel and leaves
the rest in place.

## Status

**Release 1.2 is commit 5ed98b9.** `make signoff` from a clean checkout of
it, with `build/` empty and the locked limits beside it, ran in 120 minutes
and exited 0. It rebuilt release 1.0
bit for bit (final DEF sha256 `93eccb15...`), synthesized the patched copy
with the choices that the release synthesis recorded, spliced the
activation change into the release database from that netlist, built both
sets of views and ran both sign-offs and the project's own checks of both
layouts, every one of which passed (runs/release-1.2.rst). A second clean
run, of commit 021df73 (records and one make line after it), gave the same
layouts, verdicts and figures:

| Configuration | Layout | Verdict |
|---|---|---|
| `signoff/cfr.toml` | release 1.0 | `SIGNOFF PASS`, 28 passed |
| `signoff/cfr_activation.toml` | release 1.2 | `SIGNOFF OPEN`, 28 passed, `equiv` open |

The one open item of release 1.2 is the sign-off's `equiv` of the change:
64 registers of `gen_tone[0]`, the product sums of one tone generator, stay
undecided between the routed netlist and the reference. The reference is
the patched RTL synthesized with the release synthesis's recorded choices,
and it still builds those four product sums in radix-4 digits where the
release, and so the layout, has AND rows; the recorded choices do not hold
that pick (runs/equiv-choices.rst, two tries, 64 before and after each;
no third try, since the synthesis has no setting that picks a product
form). The row in `signoff/pending` says so; it is not a fault of the
command. No register differs. The project's own equivalence run (`make
equiv-activation`, in the clean run) proves the routed netlist equal to the
patched RTL, and the sign-off's `rtl` and `gatesim` pass. Only `SIGNOFF PASS` is signed off,
so release 1.2 is handed over with this item open.

Release 1.2 also removes the cause of release 1.1's hold change: the
splice's load repair had buffered seven unchanged nets, one of them
shielding a long scan wire from a grid memory's write data, whose hold
slack fell from 39.5 to 6.9 ps (runs/eco-activation.rst, Release 1.2). On
release 1.2 that path has 39.5 ps again, and the worst hold is 9.1 ps, as on
release 1.0.

**Release 1.1 is commit 1e290c2** (runs/release-1.1.rst). Its layout is
replaced by release 1.2's, which has the same function, registers, pins and
views' names.

**Release 1.0 is commit 11e4479.** Its own clean run gave `SIGNOFF PASS`
with 28 checks and every own check passing (runs/release-1.0.rst).

Open, with the reason for each:

- The sign-off's `equiv` of release 1.2 (above).
- Two mutants of the sign-off's draw survive, a clock gate's test enable
  stuck at 1 and an inverted write clock of the 128x64 register file. Both
  leave every port unchanged, so no top-level test can catch them. The IFFT
  and register file unit benches catch them (runs/mutants-survivors.rst).
  The bars are met at 28 of 30 and 20 of 20.
- The sign-off's mutant chain misreads a variable part-select into a wide
  word, so `cfr_cancel` writes its grid word by constant slot indices
  (runs/mutants-part-select.rst).
- The DRC deck reports markers in 13 rules that stock blocks break too,
  which the sign-off does not judge: 86,088 on release 1.0 and 86,608 on
  release 1.2. Their causes are counted in runs/drc-markers.rst. The grid's
  V6 markers (56,468 on a routed build) would need narrower M7 straps, which
  change the supply pins and crowd M6, so they stay.
- The column's strobe setup fell from 530.7 ps on release 1.0 to 506.5 ps
  on release 1.1 and 486.7 ps on release 1.2: `strobe_out`'s register output
  also drives two cone cells of the change, and its routed wire grew from
  30.4 um to 42.5 um and 50.1 um as the splice placed them
  (runs/release-1.2.rst). The limit is 0 ps.
- The change's cones copy the ring reset's test bypass (an AND-OR cell that
  chooses `rst_ring_n` under `test_mode`) from the patched netlist, so
  registers of the change take their reset through a copy of that cell,
  behind the port's buffer (runs/eco-activation.rst, Input ports keep
  their buffers). The sign-off's `crossings` and the four-state reset check
  pass on it.
- A plain `COMMIT` still activates at the next strobe, so a column updated
  with it splits for one symbol when a strobe falls among the 16 commit
  frames. `COMMIT_AT` removes the split (doc/interface.rst, Column update).
- `tests/unit/core_smoke_tb.sv` fails its long and short symbol case (17
  passed, 2 failed, a latency of 70,697 cycles) on the release RTL and on the
  patched copy alike. The bench predates the registered `s_axis_tready` and
  counts a deferred short symbol's latency from its closing beat, where
  doc/interface.rst (Input stream) counts it from the rise of the ready. It
  is not one of the benches that CI runs, and it stays in as a listed miss.
  The top-level bench's `+test=longshort` run, which follows the interface,
  passes.
- Crest-factor reduction at the default weights is modest, about 0.5 dB on
  the workload case (model report).
- Every figure that rests on the memories' typical-only views (setup and
  hold at memory pins, power, IR drop) is an estimate.

## Release 1.1 and 1.2

Release 1.1 changes one thing: the `COMMIT_AT` register (0x0B), whose write
commits the shadow registers with the strobe count at which the set becomes
active. A controller that follows the procedure of doc/interface.rst
(Column update) makes all 16 instances take a new set at one common symbol
wherever the strobe falls among the commit frames. `STATUS` gains `late`
(bit 6) and `timed` (bit 7). Pins, pin order, outline and LEF pins are those
of release 1.0, which `make check-pins` compares. doc/integration.rst says
what changed for the integrator.

The change is an ECO on the routed release 1.0 database. The RTL and test
change is `eco/activation.patch`, which make applies to a copy in
`build/eco/src`. Release 1.2 keeps that patch and builds the change anew:
`make eco-choices` runs the release synthesis again, writing how it built
each operator (its netlist is the released one byte for byte), and
`make eco-synth` synthesizes the patched copy following that record.
`flow/eco_patch.py` and `flow/eco_function.tcl` splice the changed
registers' cones from that netlist into the database (runs/eco-activation.rst):
57 registers rewired and 47 added with 360 cone cells, 109 dead cells swept,
no start cell moved or resized, no repair on an unchanged net, new loads of
an input port behind its buffer, and the new registers stitched into the
scan chains.

## RTL freeze

The RTL was frozen at commit 2e8763d. The outline computed from its netlist
at 53% starting utilization is a bounding box of 267.84 um by 191.16 um
(51,200 um2, the limit of `die_area_um2`), with a 66.96 um by 63.72 um notch
at the northeast corner, so the L covers 46,934 um2. `flow/outline.py` keeps
that outline for every later netlist. One change followed the freeze, from
the layout review (doc/design_review.rst, L1): `s_axis_tready` is driven by
a register. The release 1.0 RTL is now in the locked limits, and releases 1.1
and 1.2 change it only through `eco/activation.patch`.

The block is one level, so there is no flat timing across a hierarchy: the
sign-off's own timing of the flat layout is the block's timing.

## Targets and results

Figures are from the clean run of commit 5ed98b9 (runs/release-1.2.rst)
unless the source says otherwise. The release 1.0 figures equal those of its
own release run; release 1.1's are in runs/release-1.1.rst.

| Target | Limit | Release 1.0 | Release 1.2 | Source |
|---|---|---|---|---|
| Setup slack, SS, both modes | >= 0 | 35.9 ps | 35.9 ps | sign-off `slack` |
| Hold slack, SS and FF | >= 0 | 9.1 ps | 9.1 ps | sign-off `slack` |
| Clock insertion, SS, every sink | <= 350 ps | 326.9 ps | 327.1 ps | `scripts/check_insertion.py` |
| Static IR drop per rail, all 16 heights | <= 2% | 1.55% (VDD, instance 0) | 1.55% (VDD, instance 0) | runs/ir-column.rst, runs/release-1.2.rst |
| Static IR drop, committed feed points | <= 2% | 1.56% (VSS) | 1.56% (VSS) | sign-off `ir` |
| Symbol throughput | <= 37,900 cycles | 36,862 cycles | 36,862 cycles | bench `+test=workload` |
| Latency, tlast to last output | <= 37,900 cycles | 36,861 cycles | 36,861 cycles | bench, all runs |
| SLVT share of cells | <= 25% | 5.40% | 5.38% | `scripts/check_slvt.py` |
| Liberty views against routed timing, every arc | <= 10 ps | 0.7 ps | 0.7 ps | `scripts/check_views.py` |
| Strobe and ring between abutted instances | >= 0 | setup 530.7 ps, hold 61.8 ps | setup 486.7 ps, hold 62.2 ps | `scripts/check_column.py` |
| Scan shift through every chain | passes | 8 chains, 14,280 flops | 8 chains, 14,327 flops | `scripts/check_scan.py` |
| Four-state reset | no unknown | 0 of 10,238 samples | 0 of 10,238 samples | `scripts/check_reset_x.py` |
| Pins, pin order and outline as release 1.0 | equal | | 118 pins, 117 pin-order lines equal | `scripts/check_pins.py`, sign-off `frozen` |
| Start cells moved or resized by the change | 0 | | 0 and 0 (407 added, 109 removed, 900 nets rerouted) | sign-off `frozen`, `goals` |
| Outline | 51,200.3 um2 | 51,200 um2 | 51,200 um2 | sign-off `goals` |
| Cells | about 50,000 | 56,277 synthesized, 61,148 routed | 56,463 synthesized, 61,446 routed | sign-off `size`, `scripts/check_slvt.py` |
| Utilization over the L | 53% at start | 54% | 54% | `flow/outline.py` |
| Power, workload at TT | | 69.4 mW | 69.5 mW | sign-off `power` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cfr` |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/` | top-level testbench and the behavioural models of the five memories |
| `tests/` | cases from the model, unit benches, scan and reset benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, memory placement, power grid, scan, clock tree, ECO, splice and view scripts |
| `eco/` | the activation change (releases 1.1 and 1.2) as a patch on the frozen RTL and tests |
| `tools/` | everything that names the tools: make include, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, power feed points, open items |
| `scripts/` | the project's own checks and CI |
| `doc/` | specification, interface, design review, integration notes, pictures |
| `runs/` | run table and records |

## Building and testing

The tools named in `tools/README.rst` run each step. The project also needs
the installed `signoff` command, which is its sign-off.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-check, case regeneration, `signoff run --only lock,design,bench,coverage,mutants`, the order, column and register file unit benches, the patched copy's `signoff run --only lock,design,bench` and unit benches, the flow through placement, the placed-design check, the release synthesis run again with its recorded choices (its netlist compared with the released one), equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, the floorplan check |
| `make place` | synthesis, floorplan and placement |
| `make eco views` | clock tree, routing, fill, GDS, ECO, hand-off views and their manifest in `build/views/` |
| `make activation views-activation` | the activation change: the patched copy, the release synthesis's recorded choices, the patched copy's synthesis, the splice into the release database, and its views in `build/views-activation/` |
| `make signoff` | everything above, both whole sign-off runs with `--record`, and the project's own checks of both layouts, the pin comparison and the change's own equivalence run included |
| `make checks check-layout` | the project's own checks: scan shift, four-state reset, SLVT, column, insertion, views, notch |
| `make check-pins check-pins-cases` | the change's LEF pins and pin order against release 1.0's, and the same check on two altered copies |
| `make equiv-activation` | the project's own equivalence run of the change's routed netlist against the patched RTL (part of `make signoff`) |
| `make ir-column`, `make ir-column-activation` | the static IR drop at the 16 heights of the column on either layout, outside CI (about two hours each) |
| `make unit-activation` | the activation, order and column unit benches of the patched copy |
| `make floorplan-picture picture` | `doc/floorplan.png` and `doc/layout.png` from the final DEF and GDS |
| `make cases` | the test cases from the reference model |

Each stage restarts from the saved result of the stage before and runs again
only when the content of its inputs changes. `build/` holds every result.
