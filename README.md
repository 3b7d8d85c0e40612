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
`doc/layout.png`. Both pictures come from the release layout, which the
clean runs of commits e6664a8 and 11e4479 built alike.

## Status

**Signed off, release 1.0.** `make signoff` from a clean checkout of commit
11e4479 (tag `v1.0`), with `build/` empty and the locked limits beside it,
ran synthesis to GDS, the ECO stage, the hand-off views and the whole
`signoff run --record` in 48 minutes, and gave `SIGNOFF PASS` with 28
checks passed and none failed. Every check of the project's own passed on
the same layout (runs/release-1.0.rst). `signoff/pending` is empty and no
item of the sign-off command is open as a tool fault.

Closed since the first sign-off:

- `s_axis_tready` comes from a register, so no input reaches an output
  through logic (runs/ready-register.rst).
- Hold repair takes 1,456 buffers instead of 7,398 (runs/hold-repair.rst).
- The hand-off abstract and GDS leave the notch free.
- The views are compared with the routed block on every arc.
- The static IR drop is run at all 16 heights of the column
  (runs/ir-column.rst).
- The order cases and the column's commit procedure have unit benches.

Open, with the reason for each:

- Two mutants of the sign-off's draw survive, a clock gate's test enable
  stuck at 1 and an inverted write clock of the 128x64 register file. Both
  leave every port unchanged, so no top-level test can catch them. The IFFT
  and register file unit benches catch them (runs/mutants-survivors.rst).
  The bars are met at 28 of 30 and 20 of 20.
- The sign-off's mutant chain misreads a variable part-select into a wide
  word, so `cfr_cancel` writes its grid word by constant slot indices
  (runs/mutants-part-select.rst).
- The DRC deck reports 86,088 markers in 13 rules that stock blocks
  break too, which the sign-off does not judge. Their causes are counted in
  runs/drc-markers.rst. The grid's own V2 and V4 markers were removed at
  their cause. Its V6 markers (56,468 on a routed build) would need
  narrower M7 straps, which change the supply pins and crowd M6, so they
  stay.
- The sign-off GDS keeps the DEF's outline, placement blockage and channel
  region as marker layers over the notch. The hand-off GDS in
  `build/views/` drops them and draws the outline as the L.
- A strobe that falls among the 16 commit frames splits the column for one
  symbol, which no controller can prevent (doc/interface.rst,
  Configuration activation).
- Crest-factor reduction at the default weights is modest, about 0.5 dB on
  the workload case (model report).
- Every figure that rests on the memories' typical-only views (setup and
  hold at memory pins, power, IR drop) is an estimate.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, whose clean `make signoff` run is
recorded in runs/release-1.0.rst with excerpts of its log and its time. The
hand-off views, with their manifest, come from `make views` on that run's
database and are listed in doc/integration.rst. Every item that stays open
is listed above under Status with its figure and reason.

## RTL freeze

The RTL was frozen at commit 2e8763d. The outline computed from its netlist
at 53% starting utilization is a bounding box of 267.84 um by 191.16 um
(51,200 um2, the limit of `die_area_um2`), with a 66.96 um by 63.72 um notch
at the northeast corner, so the L covers 46,934 um2. `flow/outline.py` keeps
that outline for every later netlist. One change followed the freeze, from
the layout review (doc/design_review.rst, L1): `s_axis_tready` is driven by
a register.

The block is one level, so there is no flat timing across a hierarchy: the
sign-off's own timing of the flat layout is the block's timing.

## Targets and results

Figures are from the release run of commit 11e4479 unless the source
says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, SS, both modes | >= 0 | 35.9 ps | sign-off `slack` |
| Hold slack, SS and FF | >= 0 | 9.1 ps | sign-off `slack` |
| Clock insertion, SS, every sink | <= 350 ps | 326.9 ps | `scripts/check_insertion.py` |
| Static IR drop per rail, all 16 heights | <= 2% | 1.55% (VDD, instance 0) | runs/ir-column.rst |
| Symbol throughput | <= 37,900 cycles | 36,862 cycles | bench `+test=workload` |
| Latency, tlast to last output | <= 37,900 cycles | 36,861 cycles | bench, all runs |
| SLVT share of cells | <= 25% | 5.4% | `scripts/check_slvt.py` |
| Liberty views against routed timing, every arc | <= 10 ps | 0.7 ps | `scripts/check_views.py` |
| Strobe and ring between abutted instances | >= 0 | setup 530.7 ps, hold 61.8 ps | `scripts/check_column.py` |
| Outline | 51,200.3 um2 | 51,200 um2 | sign-off `goals` |
| Cells | about 50,000 | 56,277 synthesized, 61,148 routed | sign-off `size`, runs/hold-repair.rst |
| Utilization over the L | 53% at start | 54% | `flow/outline.py` |
| Static IR drop, committed feed points | <= 2% | 1.56% (VSS) | sign-off `ir` |
| Power, workload at TT | | 69.4 mW | sign-off `power` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cfr` |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/` | top-level testbench and the behavioural models of the five memories |
| `tests/` | cases from the model, unit benches, scan and reset benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, memory placement, power grid, scan, clock tree, ECO and view scripts |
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
| `make ci` | the test command: model self-check, case regeneration, `signoff run --only lock,design,bench,coverage,mutants`, the order, column and register file unit benches, the flow through placement, the placed-design check, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, the floorplan check |
| `make place` | synthesis, floorplan and placement |
| `make eco views` | clock tree, routing, fill, GDS, ECO, hand-off views and their manifest in `build/views/` |
| `make signoff` | everything above, the whole sign-off run with `--record`, and the project's own checks |
| `make checks check-layout` | the project's own checks: scan shift, four-state reset, SLVT, column, insertion, views, notch |
| `make ir-column` | the static IR drop at the 16 heights of the column, outside CI (about two hours) |
| `make floorplan-picture picture` | `doc/floorplan.png` and `doc/layout.png` from the final DEF and GDS |
| `make cases` | the test cases from the reference model |

Each stage restarts from the saved result of the stage before and runs again
only when the content of its inputs changes. `build/` holds every result.
