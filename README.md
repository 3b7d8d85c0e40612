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
`doc/layout.png`. Both pictures come from the release 2.0 layout.

## Status

**Release 2.0 is commit 19a3bf3.** It is the function of release 1.2, the
timed activation included, built anew from the sources with clock gating by
register enable and spare cells, in the floorplan, pins, pin order, outline
and notch of release 1.0. `make signoff` from a clean checkout of it, with
`build/` empty and the locked limits beside it, ran in 57 minutes and exited
0. It built the block from synthesis to GDS and views and ran the sign-off
and the project's own checks, every one of which passed
(runs/release-2.0.rst).

| Configuration | Layout | Verdict |
|---|---|---|
| `signoff/cfr.toml` | release 2.0 | `SIGNOFF OPEN`, 27 passed, `goals` open (power) |

The one open item is the project's power goal in `signoff/cfr.toml`: 65.6
mW on the workload at TT against 65.0 mW (69.5 mW in release 1.2). Clock
gating took the flip-flops from 18.8 to 14.9 mW. What stays is mostly the
memories (38.1 mW, whose views charge an energy at every clock edge) and the
IFFT's 6,655 flip-flops without an enable, clocked while it runs. Two more
attempts at causes in the power report did not lower it
(runs/clock-gating.rst, Power). The row in `signoff/pending` says so. Only
`SIGNOFF PASS` is signed off, so release 2.0 is handed over with this item
open.

Synthesis puts a library clock gate (`ICGx2_ASAP7_75t_L`) on every enable
shared by 2 to 32 register bits: 692 gates for 4,554 bits, split by place
into 743 after the first global placement, beside the 11 unit gates of the
RTL. Every gate's test enable is on `scan_en`. 49 clusters of 11 spare
cells (539 cells, 1% of the standard cells) stand on a regular grid, listed
in doc/spare_cells.rst.

Open, with the reason for each:

- The power goal (above).
- 627 enable bits in 85 register words keep their multiplexer: 626 bits of
  registers whose synchronous reset overrides the enable, which synthesis
  does not gate, and `u_ring_node.ready`, one bit with an enable of its own.
  So the target that every enable group of 2 bits or more is behind a gate
  is not met for them. `make check-clock-gates` lists them from
  `tests/cases/clock_gates/ungated.txt` and fails on any other ungated word
  (runs/clock-gating.rst, Synthesis).
- Two mutants of the sign-off's draw survive, a clock gate's test enable
  stuck at 1 and an inverted write clock of the 128x64 register file. Both
  leave every port unchanged, so no top-level test can catch them. The IFFT
  and register file unit benches catch them (runs/mutants-survivors.rst).
  The bars are met at 28 of 30 and 20 of 20.
- The sign-off's mutant chain misreads a variable part-select into a wide
  word, so `cfr_cancel` writes its grid word by constant slot indices
  (runs/mutants-part-select.rst).
- The DRC deck reports 86,370 markers in 12 rules that stock blocks break
  too, which the sign-off does not judge (runs/drc-markers.rst gives their
  causes on release 1.0). The grid's V6 markers would need narrower M7
  straps, which change the supply pins and crowd M6, so they stay.
- The spare flip-flops have their clocks tied off and lie in no scan chain,
  and `scripts/spare_list.py` fails once a fix uses a spare cell, so a
  metal-only change updates that listing with its fix.
- A plain `COMMIT` still activates at the next strobe, so a column updated
  with it splits for one symbol when a strobe falls among the 16 commit
  frames. `COMMIT_AT` removes the split (doc/interface.rst, Column update).
- `tests/unit/core_smoke_tb.sv` fails its long and short symbol case. The
  bench predates the registered `s_axis_tready` and counts a deferred short
  symbol's latency from its closing beat, where doc/interface.rst (Input
  stream) counts it from the rise of the ready. It is not one of the benches
  that CI runs, and it stays in as a listed miss. The top-level bench's
  `+test=longshort` run, which follows the interface, passes.
- Crest-factor reduction at the default weights is modest, about 0.5 dB on
  the workload case (model report).
- Every figure that rests on the memories' typical-only views (setup and
  hold at memory pins, power, IR drop) is an estimate.

## Releases

| Release | Commit | What it is | Verdict of its clean run | How to build |
|---|---|---|---|---|
| 2.0 | 19a3bf3 | release 1.2's function built anew, clock gating by enable, spare cells | `SIGNOFF OPEN`, power goal | `make signoff` |
| 1.2 | 5ed98b9 | the timed activation spliced into the release 1.0 layout again | `SIGNOFF OPEN`, `equiv` of the change | `git checkout 5ed98b9 && make signoff` (runs/release-1.2.rst) |
| 1.1 | 1e290c2 | the timed activation as an ECO on the release 1.0 layout | `SIGNOFF OPEN`, `equiv` of the change | `git checkout 1e290c2 && make signoff` (runs/release-1.1.rst) |
| 1.0 | 11e4479 | the first release | `SIGNOFF PASS` | `git checkout 11e4479 && make signoff` (runs/release-1.0.rst) |

An earlier release builds from its own commit with `build/` empty. The lock
now holds release 1.2's function as sources, so the sign-off's `lock` check
of a checkout of 1.0 to 1.2 passes only with the locked limits of its own
time beside it, and the records give the verdicts of their own runs. Release 1.2's open `equiv`
item stays in runs/equiv-choices.rst as it was. Release 2.0 proves the same
function against its own synthesis.

## Targets and results

Release 2.0's figures are from its clean run (runs/release-2.0.rst) and
release 1.2's from its own (runs/release-1.2.rst).

| Target | Limit | Release 1.2 | Release 2.0 | Source |
|---|---|---|---|---|
| Setup slack, SS, both modes | >= 0 | 35.9 ps | 33.5 ps | sign-off `slack` |
| Hold slack, SS and FF | >= 0 | 9.1 ps | 9.7 ps | sign-off `slack` |
| Clock insertion, SS, every sink, gated ones included | <= 350 ps | 327.1 ps | 304.2 ps | `scripts/check_insertion.py` |
| Static IR drop per rail, all 16 heights | <= 2% | 1.55% | 1.54% (VDD, instance 0) | `make ir-column`, runs/release-2.0.rst |
| Static IR drop, committed feed points | <= 2% | 1.56% (VSS) | 1.55% (VSS) | sign-off `ir` |
| Symbol throughput | <= 37,900 cycles | 36,862 cycles | 36,862 cycles | bench `+test=workload` |
| Latency, tlast to last output | <= 37,900 cycles | 36,861 cycles | 36,861 cycles | bench, all runs |
| SLVT share of cells | <= 25% | 5.38% | 7.42% | `scripts/check_slvt.py` |
| Liberty views against routed timing, every arc | <= 10 ps | 0.7 ps | 1.2 ps | `scripts/check_views.py` |
| Strobe and ring between abutted instances | >= 0 | setup 486.7 ps, hold 62.2 ps | setup 541.8 ps, hold 57.1 ps | `scripts/check_column.py` |
| Scan shift through every chain | passes | 8 chains, 14,327 flops | 8 chains, 14,327 flops | `scripts/check_scan.py` |
| Four-state reset, RTL and final netlist | no unknown | 0 of 10,238 samples | 0 of 10,238 samples each | `scripts/check_reset_x.py` |
| Gates' test enable on `scan_en` | every gate | 11 of 11 | 754 of 754 | `scripts/check_clock_gates.py` |
| Enable bits behind a gate from an enable | every group of 2 or more | 0 of 5,181 | 4,554 of 5,181 (627 listed) | `scripts/check_clock_gates.py` |
| Pins, pin order, outline, notch as release 1.0 | equal | equal | 118 pins, 117 pin-order lines equal | `scripts/check_pins.py`, `scripts/check_notch.py` |
| Spare cells | about 1% | none | 539 cells in 49 clusters | `scripts/spare_list.py` |
| Power, workload at TT | <= 65.0 mW (goal) | 69.5 mW | 65.6 mW | sign-off `power`, `goals` |
| Cells | about 50,000 | 56,463 synthesized, 61,446 routed | 50,560 synthesized, 56,688 routed | sign-off `size`, `scripts/check_slvt.py` |
| Outline | 51,200.3 um2 | 51,200 um2 | 51,200 um2 | sign-off `goals` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cfr` |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/` | top-level testbench and the behavioural models of the five memories |
| `tests/` | cases from the model, unit benches, scan and reset benches, pin record, listed ungated words |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, memory placement, power grid, scan, clock gates, spare cells, clock tree, ECO and view scripts |
| `tools/` | everything that names the tools: make include, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, power feed points, open items |
| `scripts/` | the project's own checks and CI |
| `doc/` | specification, interface, design review, integration notes, spare cell list, pictures |
| `runs/` | run table and records |

## Building and testing

The tools named in `tools/README.rst` run each step. The project also needs
the installed `signoff` command, which is its sign-off.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-check, case regeneration, `signoff run --only lock,design,bench,coverage,mutants`, the order, column, register file and activation unit benches, the flow through placement, the placed-design check, the clock gate check and its altered inputs, equivalence of the placed netlist with the RTL guided by the synthesis's hints, `signoff run --early` on the placed DEF, the floorplan check, scan shift on the placed netlist |
| `make place` | synthesis, floorplan and placement |
| `make eco views` | clock tree, routing, fill, GDS, ECO, hand-off views and their manifest in `build/views/` |
| `make signoff` | everything above, the whole sign-off with `--record`, and the project's own checks of the layout |
| `make checks check-layout` | scan shift, four-state reset, SLVT, column, insertion, views, notch |
| `make check-clock-gates check-clock-gates-cases` | the gates on a netlist, and the check on altered copies |
| `make check-pins check-pins-cases` | LEF pins and pin order against release 1.0's record, and on two altered copies |
| `make check-spares`, `make spare-list` | the spare cells against doc/spare_cells.rst, and that listing written again |
| `make equiv-synth equiv-place equiv-final` | equivalence of each netlist with the RTL |
| `make report-gates` | the gates' enable timing and the power by group of cells |
| `make ir-column` | the static IR drop at the 16 heights of the column, outside CI (about two hours) |
| `make floorplan-picture picture` | `doc/floorplan.png` and `doc/layout.png` from the final DEF |
| `make cases` | the test cases from the reference model |

Each stage restarts from the saved result of the stage before and runs again
only when the content of its inputs changes. `build/` holds every result.
