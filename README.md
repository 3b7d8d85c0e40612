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
`doc/layout.png`, with the macros, the cells and the signal wires and
without the supply grid. Both pictures come from the release 2.1 layout.

## Status

**Release 2.1 is commit 2901091.** It is the function of release 2.0
with the memories' clocks gated by their own accesses, the memories' output
registers loaded only after a read, and the registers whose synchronous
reset overrides their enable behind clock gates, in the floorplan, pins, pin
order, outline and notch of release 1.0. `make signoff` from a clean
checkout of it, with `build/` empty and the locked limits beside it, ran in
58 minutes and exited 0. It built the block from synthesis to GDS and
views and ran the sign-off and the project's own checks, every one of which
passed (runs/release-2.1.rst).

| Configuration | Layout | Verdict |
|---|---|---|
| `signoff/cfr.toml` | release 2.1 | `SIGNOFF PASS`, 28 passed |

The workload's power at TT is 44.0 mW against the project's goal of
48.0 mW (65.6 mW in release 2.0). The memories went from 38.1 to 19.0 mW
and the flip-flops from 14.9 to 12.8 mW (runs/memory-gating.rst, Power).
The memory figures are estimates on the memories' own views, which charge
the clock pin's energy at every edge whether or not the memory is enabled,
so on silicon the saving is mainly each macro's clock buffer and its clock
branch.

Each memory wrapper gates its macro's clock with `cfr_clock_gate`, enabled
by that cycle's access, and each register file's read and write clocks
apart: 11 memory gates beside the 11 unit gates. The IFFT memories' gates
take the free clock with both the access and the stage pair's enable, so
every macro clock passes one gate. Synthesis puts a library clock gate
(`ICGx2_ASAP7_75t_L`) on every enable shared by 2 to 32 register bits: 767
gates for 6,446 bits, split by place into 836. Every gate's test enable is
on `scan_en`. 49 clusters of 11 spare cells (539 cells) stand on a regular
grid, listed in doc/spare_cells.rst.

The changed units are proved equal to release 2.0's as follows.

| Unit | Proved by |
|---|---|
| `cfr_sram_*` (memory wrappers) | the lockstep benches through the units that hold them, and `make unit-sram` against the wrappers' own behaviour (every macro clock edge, the held output word) |
| `cfr_grid_buffer` | `make unit-lockstep`, grid bench: release 2.0's unit from commit 19a3bf3 beside the new one, every output every cycle, resets in mid-traffic |
| `cfr_ifft_ram_delay`, `cfr_ifft_delay` | `make unit-lockstep`, delay bench at 127, 255, 511, 1,023 and 2,047 words |
| `cfr_ifft_stage`, `cfr_ifft_pair`, `cfr_ifft` | `make unit-lockstep`, IFFT bench |
| `cfr` (one new connection) | the top-level testbench on the RTL and the netlists |
| the folded resets (no RTL change) | equivalence of each netlist with the RTL |

Every changed unit is or holds a memory wrapper, whose output register now
holds and whose memory clock sees fewer edges, so equivalence cannot pair
its registers with release 2.0's. It proves each new netlist against the new
RTL instead. `make unit-lockstep-cases` shows each bench failing on altered
copies of the RTL.

Open, with the reason for each:

- 191 enable bits in 43 register words keep their multiplexer, each listed
  with its reason in `tests/cases/clock_gates/ungated.txt`: 147 bits of
  `clk_ring` (their reset passes the ring reset's bypass, whose `test_mode`
  synthesis can time on one clock only, and `clk_core` gains more), 41
  core bits that synthesis keeps at any group size, and 3 bits in sets
  smaller than it gates. `make check-clock-gates` fails on any other
  ungated word (runs/memory-gating.rst, Ungated words).
- The IFFT's delay lines in flip-flops (2,880 flip-flops, 4.4 mW) stay
  shift registers. A circular buffer's pointer restarts at a reset, so it
  could not match release 2.0 cycle by cycle after a reset in mid-traffic
  (runs/memory-gating.rst, Delay lines in flip-flops).
- Three mutants of the sign-off's draw survive, all in the memory
  wrappers: the output register's `read_done` stuck at 1 in a grid memory's
  wrapper and, in the control draw, in the 256x128 line's, and the 128x64
  register file's write gate enabled in every cycle. A fourth, a grid
  memory's gate enabled in every cycle, is set aside by the sign-off. Each
  leaves every port unchanged and costs only power, since the output
  register is read only after a read and an edge without an access changes
  no memory. The memory wrapper bench catches all four (`make unit-sram`,
  runs/memory-gating.rst, Mutants). The bars are met at 28 of 30 and 19 of
  20.
- The sign-off's mutant chain misreads a variable part-select into a wide
  word, so `cfr_cancel` writes its grid word by constant slot indices
  (runs/mutants-part-select.rst).
- The DRC deck reports 87,701 markers in 12 rules that stock blocks break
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
| 2.1 | 2901091 | memory clock gates, output registers loaded after reads, folded resets gated | `SIGNOFF PASS`, 28 passed | `make signoff` |
| 2.0 | 19a3bf3 | release 1.2's function built anew, clock gating by enable, spare cells | `SIGNOFF OPEN`, power goal | `git checkout 19a3bf3 && make signoff` (runs/release-2.0.rst) |
| 1.2 | 5ed98b9 | the timed activation spliced into the release 1.0 layout again | `SIGNOFF OPEN`, `equiv` of the change | `git checkout 5ed98b9 && make signoff` (runs/release-1.2.rst) |
| 1.1 | 1e290c2 | the timed activation as an ECO on the release 1.0 layout | `SIGNOFF OPEN`, `equiv` of the change | `git checkout 1e290c2 && make signoff` (runs/release-1.1.rst) |
| 1.0 | 11e4479 | the first release | `SIGNOFF PASS` | `git checkout 11e4479 && make signoff` (runs/release-1.0.rst) |

An earlier release builds from its own commit with `build/` empty. The lock
now holds the limits, the top-level testbench and the model's cases, no
longer the RTL. A checkout of release 2.0 passes the sign-off's `lock` check
against it (`LOCK PASS`, 55 files), while a checkout of 1.0 to 1.2 passes it
only with the locked limits of its own time beside it, and the records give
the verdicts of their own runs. Release 1.2's open `equiv` item stays in
runs/equiv-choices.rst as it was. Releases 2.0 and 2.1 prove their function
against their own synthesis.

## Targets and results

Release 2.1's figures are from its clean run (runs/release-2.1.rst) and
release 2.0's from its own (runs/release-2.0.rst).

| Target | Limit | Release 2.0 | Release 2.1 | Source |
|---|---|---|---|---|
| Setup slack, SS, both modes | >= 0 | 33.5 ps | 91.6 ps | sign-off `slack` |
| Hold slack, SS and FF | >= 0 | 9.7 ps | 9.6 ps | sign-off `slack` |
| Clock insertion, SS, every sink, gated ones and memory pins included | <= 350 ps | 304.2 ps | 304.8 ps | `scripts/check_insertion.py` |
| Gate enables, setup at SS and hold at FF | >= 0 | 168.5 ps, 60.1 ps | 92.7 ps, 51.6 ps | `flow/report_gates.tcl` |
| Memory inputs, hold at FF | >= 0 | not reported | 18.1 ps | `flow/report_gates.tcl` |
| Static IR drop per rail, all 16 heights | <= 2% | 1.54% (VDD, instance 0) | 0.93% (VDD, instance 0); release 2.2 layout 0.89% (VDD, instance 0) | `make ir-column`, runs/release-2.1.rst |
| Static IR drop, committed feed points | <= 2% | 1.55% (VSS) | 0.94% (VSS) | sign-off `ir` |
| Symbol throughput | <= 37,900 cycles | 36,862 cycles | 36,862 cycles | bench `+test=workload` |
| Latency, tlast to last output | <= 37,900 cycles | 36,861 cycles | 36,861 cycles | bench, all runs |
| SLVT share of cells | <= 25% | 7.42% | 10.39% | `scripts/check_slvt.py` |
| Liberty views against routed timing, every arc | <= 10 ps | 1.2 ps | 0.9 ps | `scripts/check_views.py` |
| Strobe and ring between abutted instances | >= 0 | setup 541.8 ps, hold 57.1 ps | setup 530.7 ps, hold 51.9 ps | `scripts/check_column.py` |
| Scan shift through every chain | passes | 8 chains, 14,327 flops | 8 chains, 14,336 flops | `scripts/check_scan.py` |
| Four-state reset, RTL and final netlist | no unknown | 0 of 10,238 samples each | 0 of 10,238 samples each | `scripts/check_reset_x.py` |
| Gates' test enable on `scan_en` | every gate | 754 of 754 | 858 of 858 | `scripts/check_clock_gates.py` |
| Enable bits behind a gate from an enable | every group of 2 or more | 4,554 of 5,181 (627 listed) | 6,446 of 6,637 (191 listed) | `scripts/check_clock_gates.py` |
| Memory clock pins behind their own gate | every pin | 0 of 11 | 11 of 11 | `scripts/insertion_branches.py` |
| Pins, pin order, outline, notch as release 1.0 | equal | 118 pins, 117 pin-order lines equal | 118 pins, 117 pin-order lines equal | `scripts/check_pins.py`, `scripts/check_notch.py` |
| Spare cells | about 1% | 539 cells in 49 clusters | 539 cells in 49 clusters | `scripts/spare_list.py` |
| Power, workload at TT | <= 48.0 mW (goal) | 65.6 mW | 44.0 mW | sign-off `power`, `goals` |
| Cells | about 50,000 | 50,560 synthesized, 56,688 routed | 50,453 synthesized, 56,605 routed | sign-off `size`, `scripts/check_slvt.py` |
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
| `make ci` | the test command: model self-check, case regeneration, `signoff run --only lock,design,bench,coverage,mutants`, the order, column, register file, memory wrapper and activation unit benches, the wrapper bench's and the lockstep benches' altered inputs, the lockstep benches against release 2.0, the flow through placement, the placed-design check, the clock gate check and its altered inputs, equivalence of the placed netlist with the RTL guided by the synthesis's hints, `signoff run --early` on the placed DEF, the floorplan check, scan shift on the placed netlist |
| `make place` | synthesis, floorplan and placement |
| `make eco views` | clock tree, routing, fill, GDS, ECO, hand-off views and their manifest in `build/views/` |
| `make signoff` | everything above, the whole sign-off with `--record`, and the project's own checks of the layout |
| `make checks check-layout` | scan shift, four-state reset, SLVT, column, insertion, views, notch |
| `make check-clock-gates check-clock-gates-cases` | the gates on a netlist, and the check on altered copies |
| `make unit-sram unit-sram-cases` | the memory wrappers' clock edges and held output word, and the bench on the four altered copies of the surviving mutants |
| `make unit-lockstep unit-lockstep-cases` | release 2.0's grid buffer, delay lines and IFFT beside the current ones, and the benches on altered copies |
| `make check-pins check-pins-cases` | LEF pins and pin order against release 1.0's record, and on two altered copies |
| `make check-spares`, `make spare-list` | the spare cells against doc/spare_cells.rst, and that listing written again |
| `make equiv-synth equiv-place equiv-final` | equivalence of each netlist with the RTL |
| `make report-gates` | the gates' and memories' enable timing, insertion by branch, the power by group of cells |
| `make hold-count` | the hold buffers of each repair by mode and path class, and the clocks of the scan steps that took them (runs/hold-by-class.rst) |
| `make ir-column` | the static IR drop at the 16 heights of the column, outside CI (about two hours) |
| `make floorplan-picture picture` | `doc/floorplan.png` and `doc/layout.png` from the final DEF |
| `make cases` | the test cases from the reference model |

Each stage restarts from the saved result of the stage before and runs again
only when the content of its inputs changes. `build/` holds every result.
