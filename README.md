# Caliper-CFR

Caliper-CFR is the frequency-domain crest-factor reduction engine of one
transmit path of a 16T16R O-RAN radio unit, hardened as an ASAP7 macro that
the SoC arrays 16 times in one column. Each instance takes a 4,096-point
grid of 3,276 active subcarriers per OFDM symbol over AXI4-Stream, finds the
largest time-domain peaks with a 12-bit detection IFFT, subtracts weighted
cancellation tones in up to four iterations, and streams the corrected grid
out with a fixed latency. It runs at 1.0625 GHz (941 ps) at the SS corner.

![Routed layout](doc/layout.png)

The routed block: grid memories along the north edge in two facing pairs,
the IFFT's large memories under the notch, the small ones on the south edge,
and the ring and strobe channel between the grid pairs. The hatched notch
belongs to the top.

## Status

**Signed off.** `signoff run signoff/cfr.toml` gave SIGNOFF PASS on the
routed block of commit 69826d3 (28 checks passed, six had nothing to judge:
frozen, antenna, rebuilt, levels, faults, record), and the project's own
checks passed on the same layout (runs/signoff.rst). `signoff/pending` is
empty and no item of the sign-off command is open as a tool fault.

Known weaknesses that no check fails on:

- Three mutants survive the bench (a product bit of one IFFT rotator, which
  needs a case with a peak one step from a tie or a table boundary, and two
  power-only faults), listed in runs/mutants-part-select.rst.
- The sign-off's mutant chain misreads a variable part-select into a wide
  word; `cfr_cancel` writes its grid word by constant slot indices for that
  reason.
- Hold repair needs about 7,400 buffers, four times the plan's 1,800,
  because the platform bars the delay cells. They are part of the 72,167
  routed cells.
- The static IR drop was checked at two offsets of the chip's M8 lines (the
  worst case and half a pitch from it), not at every offset.
- The LEF abstract states the notch as obstructions on M1 to M7 over the
  whole bounding box, so the top must cut the notch out when it places its
  block there (doc/integration.rst).
- Every figure that rests on the memories' typical-only views is an
  estimate.

## RTL freeze

The RTL is frozen at commit 2e8763d. The outline computed from its netlist
at 53% starting utilization is a bounding box of 267.84 um by 191.16 um
(51,200 um2, held by a goal on ``die_area_um2`` in `signoff/cfr.toml`),
with a 66.96 um by 63.72 um notch at the northeast corner, so the L covers
46,934 um2. A later RTL change needs a reason from a report, a review or a
failing test.

The block is one level, so there is no flat timing across a hierarchy: the
sign-off's own timing of the flat layout is the block's timing.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, SS, both modes | >= 0 | 59.7 ps | sign-off, runs/signoff.rst, layout of commit 82a33d5 |
| Hold slack, SS and FF | >= 0 | 7.2 ps | same run |
| Clock insertion, SS, every sink | <= 350 ps | 327.8 ps | `scripts/check_insertion.py`, same layout |
| Static IR drop per rail, worst M8 offset | <= 2% | 1.74% | sign-off and runs/ir-grid.rst, same layout |
| Symbol throughput | <= 37,900 cycles | 36,862 cycles | bench `+test=workload`, commit 2e8763d |
| Latency, tlast to last output | <= 37,900 cycles | 36,861 (37,711 with stalls) | bench, all runs, commit 2e8763d |
| SLVT share of cells | <= 25% | 6.0% | `scripts/check_slvt.py`, final netlist |
| Liberty views against routed timing | <= 10 ps | 0.5 ps | `scripts/check_views.py`, same layout |
| Strobe and ring between abutted instances | >= 0 | setup 534 ps, hold 67 ps | `scripts/check_column.py`, same layout |
| Cells | about 50,000 | 56,316 synthesized, 72,167 routed | runs/synthesis-p.rst, runs/ir-grid.rst |
| Utilization over the L | 53% at start | 53.0% synthesized | `flow/outline.py` |
| Power, workload at TT | | 70.4 mW | sign-off, same layout |

Figures that rest on the memories' typical-only views (setup and hold at
memory pins, power, IR drop) are estimates.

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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |

## Building and testing

The tools named in `tools/README.rst` run each step. The project also needs
the installed `signoff` command, which is its sign-off.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-check, case regeneration, `signoff run --only lock,design,bench,coverage`, the flow through global placement, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, the floorplan check |
| `make place` | synthesis, floorplan and placement |
| `make eco views` | clock tree, routing, fill, GDS, ECO, hand-off views in `build/views/` |
| `make signoff` | the whole sign-off run on the routed block |
| `make checks check-layout` | the project's own checks: scan shift, four-state reset, SLVT, column, insertion, views |
| `make cases` | the test cases from the reference model |

Each stage restarts from the saved result of the stage before and runs again
only when the content of its inputs changes. `build/` holds every result.
