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
without the supply grid. Both pictures come from the release 2.3 layout.

## Status

**Release 2.3 is commit 269b90e.** It is the function of release 2.2 with
three reset faults at the configuration path mended, built anew from
synthesis in the floorplan, pins, pin order, outline and notch of release
1.0 (runs/reset-faults.rst). `make signoff` from a clean checkout of it, with
`build/` empty and the locked limits beside it, ran in 57 minutes and exited
0. It built the block from synthesis to GDS and views and ran the sign-off
and the project's own checks, every one of which passed
(runs/release-2.3.rst).

| Configuration | Layout | Verdict |
|---|---|---|
| `signoff/cfr.toml` | release 2.3 | `SIGNOFF PASS`, 28 passed |

The three faults and what the block does now (release 2.2's behaviour in
runs/reset-faults.rst; the times in doc/interface.rst, Registers):

| Case | Release 2.2 | Release 2.3 |
|---|---|---|
| ring header sampled at the first `clk_ring` edge after `rst_ring_n` is asserted, or after a pulse shorter than a ring cycle | returned done, access lost | refused (0xA0 for a read), no access |
| set committed while `rst_core_n` is asserted | the older set arrived first, as a timed reload with `late` = 1, and a strobe activated it | the last commit is the reload, the first snapshot after the release, which arrives at the time that the interface's table of the crossing's times gives |
| status registers after a ring reset | a copy from before the reset | 0 until a copy made after the release arrives, in the time that the interface gives |

A strobe that comes before the reload's arrival leaves the default set
active for one symbol, and the reload is active at the next strobe after it
arrives (doc/interface.rst, Configuration activation). Nothing changes at the
pins, and the workload's power at TT is 39.4 mW against the goal of 41.0 mW
(39.5 mW in release 2.2). The memory figures are estimates on the memories'
own views.

The changed units are proved as follows. Their function changes in the
reset cases only, so they are not compared with release 2.2's.

| Unit | Proved by |
|---|---|
| `cfr_ring_node`, `cfr_config_sync` | `make unit-activation`: every activation case to the cycle, and the three faults' cases (ring resets 100 ps to 4 ns before a header and pulses shorter than a ring cycle, commits during a core reset with the first strobe 10 to 70 cycles after the release, status reads after ring resets of 3 to 8 us); `make unit-activation-cases` shows the bench failing on release 2.2's files (from commit f860cc1) in exactly those cases, and on the two altered copies of the sign-off's new survivors; `make unit-ring`: four nodes with the crossing, resets in every phase of a transfer |
| `cfr` | the top-level testbench on the RTL and the netlists, and equivalence of each netlist with the RTL |

The interface document states the rest of the reset behaviour that a
verification engineer needs, with the crossing's times
(doc/interface.rst, Registers and Resets).

Open, with the reason for each:

- Global routing ends 39 tracks over on 39 edges (first route 41; release
  2.2 56 and 72), so the target of no overflow before detailed routing is
  missed. Every edge is one track over its adjusted capacity, with tracks
  free (the router's log). As on release 2.2, 35 lie along x over the inner
  grid memories, where M6 is the one layer along x, one in the west pair's
  channel and three at the east pair's mouth (runs/route-pinch.rst, Release
  2.3, mapped from a rebuild of the same layout). Detailed routing ends with 0 violations. Clearing
  it needs wider channels or one read and write selection per memory pair,
  and neither was made.
- 201 enable bits in 46 register words keep their multiplexer, each listed
  with its cause in `tests/cases/clock_gates/ungated.txt`: 146 bits of
  `clk_ring` whose reset passes the ring reset's bypass, whose `test_mode`
  is timed to `clk_core` only; the 41 core bits, whose reset synthesis keeps
  as a clear apart from the enable and takes from the core reset bypass
  cell, so that no gate stands behind it; `u_ring_node.ready`, a set of one
  bit; 3 bits in sets under the minimum; and `u_strobe.strobe_count` (8
  bits), gated in release 2.1, which synthesis now counts among the small
  sets, for a reason not traced; and the crossing's `request_fresh` and
  `status_fresh`, sets of one bit. The 41 core bits and `ready` were read
  from the synthesis's own notes and none could be gated.
  `make check-clock-gates` fails on any other ungated word.
- The layout keeps 644 hold buffers (673 put in over the stages, 699 in
  release 2.2), 25 of them on the IFFT's 256x256 memory, whose write
  registers share the pair's unit gate with about 1,000 others that have no
  setup slack for a delay, and others on the ingress registers behind
  `s_axis` (`make hold-count`).
- Five mutants of the sign-off's draw survive. Three are in the memory
  wrappers: the output register's `read_done` stuck at 1 in a grid memory's
  wrapper and, in the control draw, in the 256x128 line's, and the 128x64
  register file's write gate enabled in every cycle. Each leaves every port
  unchanged and costs only power, and the memory wrapper bench catches all
  of them (`make unit-sram`, runs/memory-gating.rst, Mutants). Two are in
  the control draw of the mended units: the ring node's `ready` set in
  reset, and the status capture taken on the request's low level. The
  top-level bench sees neither at a port, and the activation bench catches
  both (`make unit-activation-cases`, runs/reset-faults.rst). The bars are
  met at 28 of 30 and 17 of 20.
- The sign-off's mutant chain misreads a variable part-select into a wide
  word, so `cfr_cancel` writes its grid word by constant slot indices
  (runs/mutants-part-select.rst).
- The DRC deck reports 83,929 markers in 12 rules that stock blocks break
  too, which the sign-off does not judge (runs/drc-markers.rst gives their
  causes on release 1.0).
- The power figures rest on activity without cell delays, so glitches in
  the delay lines' decode and multiplexer are not counted, and the word
  gates' test enables stuck at 1 cannot be found by stuck-at patterns,
  for which the project has no pattern generation.
- Scan chains 0, 1, 2, 4 and 6 have odd lengths, so their data leaves
  `scan_out` inverted (doc/integration.rst, Scan).
- The crossing's times in doc/interface.rst (Registers) are derived stage
  by stage from the RTL. The activation bench checks four of the table's
  five rows at every case that reaches them, and the status copy after a
  ring reset within the interface's bound (runs/reset-faults.rst). No case
  commits behind a transfer in progress, so that row is not checked, and
  the netlist is not timed for any of them.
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
| 2.3 | 269b90e | release 2.2's function with the reset faults at the configuration path mended | `SIGNOFF PASS`, 28 passed | `make signoff` |
| 2.2 | f860cc1 | the IFFT's short delay lines as gated circular buffers, word registers beside the grid memories, memory write registers clocked after their memory | `SIGNOFF PASS`, 28 passed | `git checkout f860cc1 && make signoff` (runs/release-2.2.rst) |
| 2.1 | 2901091 | memory clock gates, output registers loaded after reads, folded resets gated | `SIGNOFF PASS`, 28 passed | `git checkout 2901091 && make signoff` (runs/release-2.1.rst) |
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
runs/equiv-choices.rst as it was. The metal change of releases 1.1 and 1.2
stays in the tree as it was at commit 5ed98b9, where it runs: the patch
`eco/activation.patch`, the scripts `flow/eco_function.tcl`,
`flow/eco_patch.py` and `flow/eco_frozen.py`, the configurations
`signoff/cfr_activation.toml` and `signoff/cfr_activation_frozen.toml`, and
the synthesis files in `tools/` that `tools/eco.mk` names. No build or CI
step of later releases uses them (release 1.1's `flow/eco_function.tcl`
differs, at 1e290c2). Releases 2.0 to 2.3 prove their function
against their own synthesis. `make unit-lockstep` and `make formal-delay`
take release 2.1's units from commit 2901091 at run time.

## Targets and results

Release 2.3's figures are from its clean run (runs/release-2.3.rst) and
release 2.2's from its own (runs/release-2.2.rst).

| Target | Limit | Release 2.2 | Release 2.3 | Source |
|---|---|---|---|---|
| Setup slack, SS, both modes | >= 0 | 31.3 ps | 32.7 ps | sign-off `slack` |
| Hold slack, SS and FF | >= 0 | 9.8 ps | 10.0 ps | sign-off `slack` |
| Clock insertion, SS, every sink, gated ones and memory pins included | <= 350 ps | 330.5 ps | 338.0 ps | `scripts/check_insertion.py` |
| Gate enables, setup at SS and hold at FF | >= 0 | 171.6 ps, 47.4 ps | 133.4 ps, 60.3 ps | `flow/report_gates.tcl` |
| Memory inputs, hold at FF | >= 0 | 18.0 ps | 20.8 ps | `flow/report_gates.tcl` |
| Static IR drop per rail, all 16 heights | <= 2% | 0.89% (VDD, instance 0) | 0.87% (VDD, instance 0) | `make ir-column` |
| Static IR drop, committed feed points | <= 2% | 0.90% (VSS) | 0.88% (VSS) | sign-off `ir` |
| Symbol throughput | <= 37,900 cycles | 36,862 cycles | 36,862 cycles | bench `+test=workload` |
| Latency, tlast to last output | <= 37,900 cycles | 36,861 cycles | 36,861 cycles | bench, all runs |
| SLVT share of cells | <= 25% | 8.05% | 7.91% | `scripts/check_slvt.py` |
| Liberty views against routed timing, every arc | <= 10 ps | 0.8 ps | 0.9 ps | `scripts/check_views.py` |
| Strobe and ring between abutted instances | >= 0 | setup 484.0 ps, hold 57.2 ps | setup 513.2 ps, hold 51.6 ps | `scripts/check_column.py` |
| Scan shift through every chain | passes | 8 chains, 14,356 flops | 8 chains, 14,365 flops | `scripts/check_scan.py` |
| Four-state reset, RTL and final netlist | no unknown | 0 of 10,238 samples each | 0 of 10,238 samples each; through one symbol, its data judged too, 0 of 259,669 each (runs/checks-2026-12-23.rst) | `scripts/check_reset_x.py` |
| Gates' test enable on `scan_en` | every gate | 931 of 931 | 926 of 926 | `scripts/check_clock_gates.py` |
| Enable bits behind a gate from an enable | every group of 2 or more | 6,438 of 6,637 (199 listed) | 6,438 of 6,639 (201 listed) | `scripts/check_clock_gates.py` |
| Memory clock pins behind their own gate | every pin | 11 of 11 | 11 of 11 | `scripts/insertion_branches.py` |
| Pins, pin order, outline, notch as release 1.0 | equal | 118 pins, 117 pin-order lines equal | 118 pins, 117 pin-order lines equal | `scripts/check_pins.py`, `scripts/check_notch.py` |
| Spare cells | about 1% | 539 cells in 49 clusters | 539 cells in 49 clusters | `scripts/spare_list.py` |
| Global routing overflow before detailed routing | none | 56 tracks (missed) | 39 tracks (missed) | the router's log |
| Hold buffers | as few as the cause allows | 699 | 673 (644 left in the layout) | `make hold-count` |
| Power, workload at TT | <= 41.0 mW (goal) | 39.5 mW | 39.4 mW | sign-off `power`, `goals` |
| Cells | about 50,000 | 49,616 synthesized, 55,407 routed | 49,680 synthesized, 55,328 routed | sign-off `size`, `scripts/check_slvt.py` |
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
| `make ci` | the test command: model self-check, case regeneration, `signoff run --only lock,design,bench,coverage,mutants`, the order, column, register file, memory wrapper, activation and ring unit benches, the activation bench on release 2.2's ring node and crossing and on two altered copies, the column bench on release 2.2's ring node and crossing, the excess table against its generator and the excess unit against the reference model, and that bench's altered inputs, the tone generator, peak finder and tone sum benches and their altered copies, the wrapper bench's and the lockstep benches' altered inputs, the lockstep benches against release 2.1, the delay-line proofs and their altered inputs, the four-state reset check on the RTL (short and through one symbol) and on the delay-line pointer without its reset, the flow through placement, the placed-design check, the clock gate check and its altered inputs, equivalence of the placed netlist with the RTL guided by the synthesis's hints, `signoff run --early` on the placed DEF, the floorplan check, scan shift on the placed netlist |
| `make place` | synthesis, floorplan and placement |
| `make eco views` | clock tree, routing, fill, GDS, ECO, hand-off views and their manifest in `build/views/` |
| `make signoff` | everything above, the whole sign-off with `--record`, and the project's own checks of the layout |
| `make checks check-layout` | scan shift, four-state reset, SLVT, column, insertion, views, notch |
| `make check-reset-x check-reset-x-cases` | the four-state run from unknown through both resets on the RTL and the netlist, short (1,600 cycles) and full (one symbol in and out, its data judged too); and both runs on the IFFT's delay-line pointer without its reset, where the short run passes and the full run must fail |
| `make check-clock-gates check-clock-gates-cases` | the gates on a netlist, and the check on altered copies |
| `make unit-activation unit-activation-cases` | the ring node, the crossing, the strobe stage and the sequencer: every activation case to the cycle, the crossing's times against doc/interface.rst (Registers), the ring resets at a header, the commit during a core reset and the status after a ring reset; and the bench on release 2.2's ring node and crossing (from commit f860cc1) and on the two altered copies of the sign-off's surviving mutants in these units, each of which must fail its own cases only |
| `make unit-column unit-column-cases` | sixteen ring nodes, crossings and strobe stages in a column: plain and timed column updates with the strobe swept over the procedure, a ring or core reset of one instance, and a core reset of one instance through both read passes released after the first strobe after them, before it and after the commits; and the bench on release 2.2's ring node and crossing (from commit f860cc1), which must fail in the last of those only |
| `make unit-ring` | four ring nodes with the crossing on the first: frames through nodes in reset, commits during transfers, resets in every phase of a transfer |
| `make unit-excess unit-excess-cases` | `rtl/cfr_excess_rom.sv` against the output of `scripts/gen_excess_rom.py`, and `tests/unit/excess_tb.sv` at P = 2, 3 and 4 with every table entry indexed, checked against the reference model; the bench on a copy with one entry raised by one and the comparison on an altered generated table, each of which must fail. `make signoff` runs `unit-excess` too |
| `make unit-loop unit-loop-cases` | `tests/unit/tone_gen_tb.sv`, `peak_finder_tb.sv` and `tone_sum_tb.sv` (the last two at P = 2, 3 and 4) against the reference model in both simulators; and each bench on a copy of its unit altered in one line (phase stepping backwards, the insertion comparison turned round, the real part truncated), which must fail in every run. `make signoff` runs `unit-loop` too |
| `make unit-sram unit-sram-cases` | the memory wrappers' clock edges and held output word, and the bench on the four altered copies of the surviving mutants |
| `make unit-lockstep unit-lockstep-cases` | release 2.1's grid buffer, delay lines and IFFT (from commit 2901091) beside the current ones, and the benches on altered copies |
| `make formal-delay formal-delay-cases` | each circular delay line proved equal to release 2.1's shift register by k-induction, and the proof on altered copies |
| `make line-power` | each delay line synthesized alone as a shift register and as a circular buffer, with its power on random data (runs/delay-lines.rst) |
| `make check-pins check-pins-cases` | LEF pins and pin order against release 1.0's record, and on two altered copies |
| `make check-spares`, `make spare-list` | the spare cells against doc/spare_cells.rst, and that listing written again |
| `make equiv-synth equiv-place equiv-final` | equivalence of each netlist with the RTL |
| `make report-gates` | the gates' and memories' enable timing, insertion by branch, the power by group of cells |
| `make hold-count` | the hold buffers of each repair by mode and path class, and the clocks of the scan steps that took them (runs/hold-by-class.rst) |
| `make ir-column` | the static IR drop at the 16 heights of the column, outside CI (an hour with three runs side by side) |
| `make floorplan-picture picture` | `doc/floorplan.png` and `doc/layout.png` from the final DEF |
| `make cases` | the test cases from the reference model |

Each stage restarts from the saved result of the stage before and runs again
only when the content of its inputs changes. `build/` holds every result.
