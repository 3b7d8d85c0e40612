# the including makefile keeps its own default goal
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_BUILD = build/checks
CHECK_NETLIST ?= build/flow/results/asap7/cfr/base/3_place.v
CHECK_CHAINS ?= build/flow/scan_chains.txt
CHECK_VIEW_SS ?= build/views/cfr_slow.lib
CHECK_VIEW_FF ?= build/views/cfr_fast.lib
CHECK_SDC = constraints/func/cfr.sdc
CHECK_RTL ?= rtl
COLUMN_CASES = tests/cases/column

# measured clock insertion as CLOCK=PS words, used only where a view has none
CHECK_INSERTION ?=

.PHONY: checks check-scan check-reset-x check-slvt check-column check-column-cases unit-order unit-column unit-regfile unit-activation \
	unit-lockstep unit-lockstep-cases unit-sram unit-sram-cases

checks: check-scan check-reset-x check-slvt check-column

check-scan:
	python3 scripts/check_scan.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --sim '$(SIM_GATE)' \
		--cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --build $(CHECKS_BUILD)/scan

# unit benches of the configuration crossing: the two order cases, and a column of 16 instances
unit-order:
	FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_order.sh

unit-column:
	FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_column.sh

# the column bench on release 2.2's ring node and crossing (from commit f860cc1), which must fail in
# every seed, and only in the update whose core reset ends after the commits: there release 2.2
# sent the older set first
COLUMN_ALTERED = build/unit/column/altered
COLUMN_RELEASE_CASE = in core reset through both passes, released after the commits

unit-column-cases:
	rm -rf $(COLUMN_ALTERED)
	mkdir -p $(COLUMN_ALTERED)
	cp -r rtl $(COLUMN_ALTERED)/release
	git show f860cc1:rtl/cfr_config_sync.sv > $(COLUMN_ALTERED)/release/cfr_config_sync.sv
	git show f860cc1:rtl/cfr_ring_node.sv > $(COLUMN_ALTERED)/release/cfr_ring_node.sv
	test $$(diff -rq rtl $(COLUMN_ALTERED)/release | wc -l) -eq 2
	! FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_column.sh --rtl $(COLUMN_ALTERED)/release \
		--work $(COLUMN_ALTERED)/release/runs 1 2 > $(COLUMN_ALTERED)/release.log
	grep -h 'FAIL' $(COLUMN_ALTERED)/release/runs/seed*.log | head -n 6
	test $$(grep -cE '^column_tb: [0-9]+ passed, [1-9][0-9]* failed$$' $(COLUMN_ALTERED)/release/runs/seed*.log \
		| grep -c ':1$$') -eq 2
	test $$(grep -h 'column_tb: FAIL' $(COLUMN_ALTERED)/release/runs/seed*.log \
		| grep -vc '$(COLUMN_RELEASE_CASE)') -eq 0
	@echo "column cases: pass"
.PHONY: unit-column-cases

# both register file wrappers with pins valid only around the rising edge
unit-regfile:
	FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_regfile.sh

# the five memory wrappers behind a unit gate and on the free clock: macro clock edges and the
# held output word, every cycle
unit-sram:
	FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_sram.sh

# the bench on altered copies of the RTL, each of which must fail with errors on the altered
# wrapper only: the output register loading every cycle (two wrappers), the write clock of the
# register file and the single-port macro clock running in every cycle of the unit
SRAM_ALTERED = build/unit/sram/altered
SRAM_FAILED = [0-9]+ checks, [1-9][0-9]* errors$$
SRAM_CLEAN = [0-9]+ checks, 0 errors$$

unit-sram-cases:
	rm -rf $(SRAM_ALTERED)
	mkdir -p $(SRAM_ALTERED)
	cp -r rtl $(SRAM_ALTERED)/read-done-256x256
	cp -r rtl $(SRAM_ALTERED)/read-done-256x128
	cp -r rtl $(SRAM_ALTERED)/write-gate-rf128x64
	cp -r rtl $(SRAM_ALTERED)/gate-enable-256x256
	sed -i "s/if (read_done)/if (1'b1)/" $(SRAM_ALTERED)/read-done-256x256/cfr_sram_256x256.sv
	sed -i "s/if (read_done)/if (1'b1)/" $(SRAM_ALTERED)/read-done-256x128/cfr_sram_256x128.sv
	sed -i "s/(write_enable & unit_enable)/(1'b1 \& unit_enable)/" $(SRAM_ALTERED)/write-gate-rf128x64/cfr_sram_rf128x64.sv
	sed -i "s/(enable & unit_enable)/(1'b1 \& unit_enable)/" $(SRAM_ALTERED)/gate-enable-256x256/cfr_sram_256x256.sv
	test $$(diff -r rtl $(SRAM_ALTERED)/read-done-256x256 | grep -cE '^(diff|Only|[<>])') -eq 3
	test $$(grep -c "^    if (1'b1) begin$$" $(SRAM_ALTERED)/read-done-256x256/cfr_sram_256x256.sv) -eq 1
	test $$(diff -r rtl $(SRAM_ALTERED)/read-done-256x128 | grep -cE '^(diff|Only|[<>])') -eq 3
	test $$(grep -c "^    if (1'b1) begin$$" $(SRAM_ALTERED)/read-done-256x128/cfr_sram_256x128.sv) -eq 1
	test $$(diff -r rtl $(SRAM_ALTERED)/write-gate-rf128x64 | grep -cE '^(diff|Only|[<>])') -eq 3
	test $$(grep -c "^    \.enable      (1'b1 & unit_enable),$$" $(SRAM_ALTERED)/write-gate-rf128x64/cfr_sram_rf128x64.sv) -eq 1
	test $$(diff -r rtl $(SRAM_ALTERED)/gate-enable-256x256 | grep -cE '^(diff|Only|[<>])') -eq 3
	test $$(grep -c "^    \.enable      (1'b1 & unit_enable),$$" $(SRAM_ALTERED)/gate-enable-256x256/cfr_sram_256x256.sv) -eq 1
	! FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_sram.sh --rtl $(SRAM_ALTERED)/read-done-256x256 \
		--work $(SRAM_ALTERED)/read-done-256x256/runs 1 > $(SRAM_ALTERED)/read-done-256x256.log
	! FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_sram.sh --rtl $(SRAM_ALTERED)/read-done-256x128 \
		--work $(SRAM_ALTERED)/read-done-256x128/runs 1 > $(SRAM_ALTERED)/read-done-256x128.log
	! FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_sram.sh --rtl $(SRAM_ALTERED)/write-gate-rf128x64 \
		--work $(SRAM_ALTERED)/write-gate-rf128x64/runs 1 > $(SRAM_ALTERED)/write-gate-rf128x64.log
	! FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_sram.sh --rtl $(SRAM_ALTERED)/gate-enable-256x256 \
		--work $(SRAM_ALTERED)/gate-enable-256x256/runs 1 > $(SRAM_ALTERED)/gate-enable-256x256.log
	test $$(cat $(SRAM_ALTERED)/read-done-256x256/runs/*_seed1.log | grep -cE '^sram 256x256 (gated|free): $(SRAM_FAILED)') -eq 4
	test $$(cat $(SRAM_ALTERED)/read-done-256x128/runs/*_seed1.log | grep -cE '^sram 256x128 (gated|free): $(SRAM_FAILED)') -eq 4
	test $$(cat $(SRAM_ALTERED)/write-gate-rf128x64/runs/*_seed1.log | grep -cE '^sram rf128x64 (gated|free): $(SRAM_FAILED)') -eq 4
	test $$(cat $(SRAM_ALTERED)/gate-enable-256x256/runs/*_seed1.log | grep -cE '^sram 256x256 (gated|free): $(SRAM_FAILED)') -eq 4
	test $$(cat $(foreach case,read-done-256x256 read-done-256x128 write-gate-rf128x64 gate-enable-256x256,$(SRAM_ALTERED)/$(case)/runs/*_seed1.log) \
		| grep -cE '^sram [a-z0-9]+ (gated|free): $(SRAM_CLEAN)') -eq 64
	@echo "sram cases: pass"

# the timed activation: each case to the cycle, with the cycles either side
unit-activation:
	FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_activation.sh

# the bench on copies of the RTL with release 2.2's ring node, crossing or both, each of which must
# fail in every seed in the reset cases that its files answer for, and in no other group; and on the
# two mutants of the sign-off's draw that its top-level bench lets through in these units (the ring
# node ready at once after a ring reset, the status capture on the request's low level); release 2.2's
# crossing, whose reload comes 4 ns after the release, also fails the interface's crossing time
ACTIVATION_RELEASE = f860cc1
ACTIVATION_ALTERED = build/unit/activation/altered
ACTIVATION_RUN = FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_activation.sh
ACTIVATION_FAILED = [0-9]+ checks, [1-9][0-9]* failed$$
ACTIVATION_CLEAN = [0-9]+ checks, 0 failed$$
ACTIVATION_EARLIER = (strobe stage|instance)
ACTIVATION_NODE = (ring reset at a frame|short ring reset)
ACTIVATION_CROSSING = (commit in a core reset|status after a ring reset)

unit-activation-cases:
	rm -rf $(ACTIVATION_ALTERED)
	mkdir -p $(ACTIVATION_ALTERED)
	cp -r rtl $(ACTIVATION_ALTERED)/release
	cp -r rtl $(ACTIVATION_ALTERED)/ring-node
	cp -r rtl $(ACTIVATION_ALTERED)/crossing
	cp -r rtl $(ACTIVATION_ALTERED)/ready-set
	cp -r rtl $(ACTIVATION_ALTERED)/status-inverted
	perl -0777 -pi -e "s/if \(!rst_n\)\n      ready <= 1'b0;/if (!rst_n)\n      ready <= 1'b1;/ or die qq(ready reset not found\n)" \
		$(ACTIVATION_ALTERED)/ready-set/cfr_ring_node.sv
	perl -0777 -pi -e 's/assign status_capture = status_request_ring &&/assign status_capture = !status_request_ring &&/ or die qq(status capture not found\n)' \
		$(ACTIVATION_ALTERED)/status-inverted/cfr_config_sync.sv
	test $$(diff -r rtl $(ACTIVATION_ALTERED)/ready-set | grep -cE '^(diff|Only|[<>])') -eq 3
	test $$(diff -r rtl $(ACTIVATION_ALTERED)/status-inverted | grep -cE '^(diff|Only|[<>])') -eq 3
	git show $(ACTIVATION_RELEASE):rtl/cfr_ring_node.sv > $(ACTIVATION_ALTERED)/release/cfr_ring_node.sv
	git show $(ACTIVATION_RELEASE):rtl/cfr_config_sync.sv > $(ACTIVATION_ALTERED)/release/cfr_config_sync.sv
	git show $(ACTIVATION_RELEASE):rtl/cfr_ring_node.sv > $(ACTIVATION_ALTERED)/ring-node/cfr_ring_node.sv
	git show $(ACTIVATION_RELEASE):rtl/cfr_config_sync.sv > $(ACTIVATION_ALTERED)/crossing/cfr_config_sync.sv
	test $$(diff -rq rtl $(ACTIVATION_ALTERED)/release | wc -l) -eq 2
	test $$(diff -rq rtl $(ACTIVATION_ALTERED)/ring-node | wc -l) -eq 1
	test $$(diff -rq rtl $(ACTIVATION_ALTERED)/crossing | wc -l) -eq 1
	! $(ACTIVATION_RUN) --rtl $(ACTIVATION_ALTERED)/release --work $(ACTIVATION_ALTERED)/release/runs \
		> $(ACTIVATION_ALTERED)/release.log
	! $(ACTIVATION_RUN) --rtl $(ACTIVATION_ALTERED)/ring-node --work $(ACTIVATION_ALTERED)/ring-node/runs \
		> $(ACTIVATION_ALTERED)/ring-node.log
	! $(ACTIVATION_RUN) --rtl $(ACTIVATION_ALTERED)/crossing --work $(ACTIVATION_ALTERED)/crossing/runs \
		> $(ACTIVATION_ALTERED)/crossing.log
	! $(ACTIVATION_RUN) --rtl $(ACTIVATION_ALTERED)/ready-set --work $(ACTIVATION_ALTERED)/ready-set/runs \
		> $(ACTIVATION_ALTERED)/ready-set.log
	! $(ACTIVATION_RUN) --rtl $(ACTIVATION_ALTERED)/status-inverted --work $(ACTIVATION_ALTERED)/status-inverted/runs \
		> $(ACTIVATION_ALTERED)/status-inverted.log
	test $$(cat $(ACTIVATION_ALTERED)/ready-set/runs/seed*.log \
		| grep -cE '^activation_tb: short ring reset: $(ACTIVATION_FAILED)') -eq 3
	test $$(cat $(ACTIVATION_ALTERED)/status-inverted/runs/seed*.log \
		| grep -cE '^activation_tb: status after a ring reset: $(ACTIVATION_FAILED)') -eq 3
	grep -E '^activation_tb: .*: $(ACTIVATION_FAILED)' $(ACTIVATION_ALTERED)/*/runs/seed1.log
	grep -qE 'FAIL .*: core release to the reload after [0-9]+ ps, the interface gives 28 to 38 ns' \
		$(ACTIVATION_ALTERED)/crossing/runs/seed1.log
	test $$(cat $(ACTIVATION_ALTERED)/*/runs/seed*.log | grep -cE '^activation_tb: [0-9]+ passed, [1-9][0-9]* failed$$') -eq 15
	test $$(cat $(ACTIVATION_ALTERED)/release/runs/seed*.log \
		| grep -cE '^activation_tb: ($(ACTIVATION_NODE)|$(ACTIVATION_CROSSING)): $(ACTIVATION_FAILED)') -eq 12
	test $$(cat $(ACTIVATION_ALTERED)/ring-node/runs/seed*.log \
		| grep -cE '^activation_tb: $(ACTIVATION_NODE): $(ACTIVATION_FAILED)') -eq 6
	test $$(cat $(ACTIVATION_ALTERED)/ring-node/runs/seed*.log \
		| grep -cE '^activation_tb: $(ACTIVATION_CROSSING): $(ACTIVATION_CLEAN)') -eq 6
	test $$(cat $(ACTIVATION_ALTERED)/crossing/runs/seed*.log \
		| grep -cE '^activation_tb: $(ACTIVATION_CROSSING): $(ACTIVATION_FAILED)') -eq 6
	test $$(cat $(ACTIVATION_ALTERED)/crossing/runs/seed*.log \
		| grep -cE '^activation_tb: $(ACTIVATION_NODE): $(ACTIVATION_CLEAN)') -eq 6
	test $$(cat $(ACTIVATION_ALTERED)/*/runs/seed*.log \
		| grep -cE '^activation_tb: $(ACTIVATION_EARLIER): $(ACTIVATION_CLEAN)') -eq 30
	@echo "activation cases: pass"

# four ring nodes with the crossing on the first, in both simulators
unit-ring:
	FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_ring.sh
.PHONY: unit-activation-cases unit-ring

# the excess table against its generator, and the excess unit at P = 2, 3 and 4 against the
# reference model with every table entry indexed by a peak
EXCESS_WORK = build/unit/excess
EXCESS_RUN = FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_loop.sh

unit-excess:
	$(EXCESS_RUN) --work $(EXCESS_WORK)/runs --only table --only excess

# entry 200 raised by one in a copy of the RTL, which the bench must catch at each P in both
# simulators, and entry 100 raised by one in a copy of the generated table, which the comparison
# must refuse
EXCESS_ALTERED = $(EXCESS_WORK)/altered
EXCESS_FAILED = [0-9]+ lists, [1-9][0-9]* mismatches$$

unit-excess-cases:
	rm -rf $(EXCESS_ALTERED)
	mkdir -p $(EXCESS_ALTERED)/table
	cp -r rtl $(EXCESS_ALTERED)/entry
	sed -i "s/8'd200: factor = 8'd192;/8'd200: factor = 8'd193;/" $(EXCESS_ALTERED)/entry/cfr_excess_rom.sv
	test $$(diff rtl/cfr_excess_rom.sv $(EXCESS_ALTERED)/entry/cfr_excess_rom.sv | grep -c '^[<>]') -eq 2
	python3 scripts/gen_excess_rom.py --output $(EXCESS_ALTERED)/generated.sv
	sed "s/8'd100: factor = 8'd166;/8'd100: factor = 8'd167;/" $(EXCESS_ALTERED)/generated.sv \
		> $(EXCESS_ALTERED)/table/cfr_excess_rom.sv
	test $$(diff $(EXCESS_ALTERED)/generated.sv $(EXCESS_ALTERED)/table/cfr_excess_rom.sv | grep -c '^[<>]') -eq 2
	! $(EXCESS_RUN) --rtl $(EXCESS_ALTERED)/entry --work $(EXCESS_ALTERED)/entry/runs --only excess \
		> $(EXCESS_ALTERED)/entry.log
	! $(EXCESS_RUN) --rtl $(EXCESS_ALTERED)/table --work $(EXCESS_ALTERED)/table/runs --only table \
		> $(EXCESS_ALTERED)/table.log
	grep -hE '^(excess_tb P=|FAIL|[0-9]+ passed)' $(EXCESS_ALTERED)/entry.log $(EXCESS_ALTERED)/table.log
	test $$(grep -cE '^excess_tb P=[234]: $(EXCESS_FAILED)' $(EXCESS_ALTERED)/entry.log) -eq 6
	grep -q '^0 passed, 6 failed$$' $(EXCESS_ALTERED)/entry.log
	grep -q '^FAIL excess table matches scripts/gen_excess_rom.py' $(EXCESS_ALTERED)/table.log
	grep -q '^0 passed, 1 failed$$' $(EXCESS_ALTERED)/table.log
	@echo "excess cases: pass"
.PHONY: unit-excess unit-excess-cases

# the loop's other units at P = 2, 3 and 4 (the tone generator once) against the reference model,
# in both simulators
LOOP_WORK = build/unit/loop

unit-loop:
	$(EXCESS_RUN) --work $(LOOP_WORK)/runs --only tone_gen --only peak_finder --only tone_sum

# one altered copy of the RTL for each unit, which its bench must catch in every run: the tone
# generator's phase stepping backwards, the peak finder's insertion comparison turned round, and
# the tone sum's real part truncated instead of rounded
LOOP_ALTERED = $(LOOP_WORK)/altered
LOOP_FAILED = [0-9]+ [a-z]+, [1-9][0-9]* mismatches$$

unit-loop-cases:
	rm -rf $(LOOP_ALTERED)
	mkdir -p $(LOOP_ALTERED)
	cp -r rtl $(LOOP_ALTERED)/tone_gen
	cp -r rtl $(LOOP_ALTERED)/peak_finder
	cp -r rtl $(LOOP_ALTERED)/tone_sum
	perl -pi -e 's/phase <= phase \+ step;/phase <= phase - step;/' $(LOOP_ALTERED)/tone_gen/cfr_tone_gen.sv
	perl -pi -e 's/magnitude > peak_mag\[24\*i \+: 24\]/magnitude < peak_mag[24*i +: 24]/' \
		$(LOOP_ALTERED)/peak_finder/cfr_peak_finder.sv
	perl -pi -e "s/23'sd511/23'sd0/ if /re_product =/" $(LOOP_ALTERED)/tone_sum/cfr_tone_sum.sv
	for unit in tone_gen peak_finder tone_sum; do \
		test $$(diff -r rtl $(LOOP_ALTERED)/$$unit | grep -c '^[<>]') -eq 2 || exit 1; \
		! $(EXCESS_RUN) --rtl $(LOOP_ALTERED)/$$unit --work $(LOOP_ALTERED)/$$unit/runs --only $$unit \
			> $(LOOP_ALTERED)/$$unit.log || exit 1; \
	done
	grep -hE '^(tone_gen_tb|peak_finder_tb|tone_sum_tb)|^[0-9]+ passed' $(LOOP_ALTERED)/*.log
	test $$(grep -cE '^tone_gen_tb: $(LOOP_FAILED)' $(LOOP_ALTERED)/tone_gen.log) -eq 2
	grep -q '^0 passed, 2 failed$$' $(LOOP_ALTERED)/tone_gen.log
	test $$(grep -cE '^peak_finder_tb P=[234]: $(LOOP_FAILED)' $(LOOP_ALTERED)/peak_finder.log) -eq 6
	grep -q '^0 passed, 6 failed$$' $(LOOP_ALTERED)/peak_finder.log
	test $$(grep -cE '^tone_sum_tb P=[234]: $(LOOP_FAILED)' $(LOOP_ALTERED)/tone_sum.log) -eq 6
	grep -q '^0 passed, 6 failed$$' $(LOOP_ALTERED)/tone_sum.log
	@echo "loop cases: pass"
.PHONY: unit-loop unit-loop-cases

# release 2.1's delay lines, memory wrappers and the units above them, run beside the working
# ones cycle by cycle
LOCKSTEP_RELEASE = 2901091
LOCKSTEP_RUN = FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_lockstep.sh --release $(LOCKSTEP_RELEASE)
LOCKSTEP_ALTERED = build/unit/lockstep/altered
LOCKSTEP_CLOSING = [0-9]+ cycles compared, [1-9][0-9]* mismatches$$
LOCKSTEP_CLEAN = [1-9][0-9]* cycles compared, 0 mismatches$$
LOCKSTEP_WORD_LINES = (3|7|15|31|63)
LOCKSTEP_MEMORY_LINES = (127|255|511|1023|2047)

unit-lockstep:
	$(LOCKSTEP_RUN)

# the benches on altered copies of the RTL, each of which must fail with mismatches: the output
# register loading after a write, the macro clocks enabled when idle, bit 0 of each word inverted,
# the memories clocked while their line is stopped, and in the delay lines of words the read one
# word ahead of the pointer, the pointer left without reset, word 1 written at pointer 2, the
# words written while the line is stopped and the pointer wrapping at a power of two
unit-lockstep-cases:
	rm -rf $(LOCKSTEP_ALTERED)
	mkdir -p $(LOCKSTEP_ALTERED)
	cp -r rtl $(LOCKSTEP_ALTERED)/read-on-write
	cp -r rtl $(LOCKSTEP_ALTERED)/gate-inverted
	cp -r rtl $(LOCKSTEP_ALTERED)/flipped-bit
	cp -r rtl $(LOCKSTEP_ALTERED)/unit-ignored
	cp -r rtl $(LOCKSTEP_ALTERED)/read-ahead
	cp -r rtl $(LOCKSTEP_ALTERED)/pointer-unreset
	cp -r rtl $(LOCKSTEP_ALTERED)/gate-misplaced
	cp -r rtl $(LOCKSTEP_ALTERED)/word-unit-ignored
	cp -r rtl $(LOCKSTEP_ALTERED)/pointer-binary
	sed -i 's/read_done <= enable & ~write;/read_done <= enable \& write;/' $(LOCKSTEP_ALTERED)/read-on-write/cfr_sram_*.sv
	test $$(cat $(LOCKSTEP_ALTERED)/read-on-write/cfr_sram_*.sv | grep -c 'read_done <= enable & write;') -eq 3
	sed -i -E 's/^( *\.enable +\()(enable|read_enable|write_enable) & unit_enable\)/\1~\2 \& unit_enable)/' \
		$(LOCKSTEP_ALTERED)/gate-inverted/cfr_sram_*.sv
	test $$(cat $(LOCKSTEP_ALTERED)/gate-inverted/cfr_sram_*.sv | grep -cE '^ *\.enable +\(~') -eq 7
	sed -i 's/read_data <= macro_data;/read_data <= macro_data ^ 1;/' $(LOCKSTEP_ALTERED)/flipped-bit/cfr_sram_*.sv
	test $$(cat $(LOCKSTEP_ALTERED)/flipped-bit/cfr_sram_*.sv | grep -c 'read_data <= macro_data ^ 1;') -eq 5
	sed -i 's/ & unit_enable)/)/' $(LOCKSTEP_ALTERED)/unit-ignored/cfr_sram_*.sv
	test $$(cat $(LOCKSTEP_ALTERED)/unit-ignored/cfr_sram_*.sv | grep -c 'unit_enable)') -eq 0
	perl -0777 -pi -e 's/\Q{24{select[word]}}\E/{24{select[(word + LENGTH - 1) % LENGTH]}}/ or die "read select not found\n"' \
		$(LOCKSTEP_ALTERED)/read-ahead/cfr_ifft_delay.sv
	perl -0777 -pi -e 's/if \(!rst_n\) begin\n +pointer <= .0;\n +end else if \(pointer == LAST\)/if (pointer == LAST)/ or die "pointer reset not found\n"' \
		$(LOCKSTEP_ALTERED)/pointer-unreset/cfr_ifft_delay.sv
	perl -0777 -pi -e 's/assign write = unit_enable & select\[word\];/assign write = unit_enable & select[word == 1 ? 2 : word];/ or die "word enable not found\n"' \
		$(LOCKSTEP_ALTERED)/gate-misplaced/cfr_ifft_delay.sv
	perl -0777 -pi -e 's/assign write = unit_enable & select\[word\];/assign write = select[word];/ or die "word enable not found\n"' \
		$(LOCKSTEP_ALTERED)/word-unit-ignored/cfr_ifft_delay.sv
	perl -0777 -pi -e 's/end else if \(pointer == LAST\) begin/end else if (\&pointer) begin/ or die "pointer wrap not found\n"' \
		$(LOCKSTEP_ALTERED)/pointer-binary/cfr_ifft_delay.sv
	test $$(diff -r rtl $(LOCKSTEP_ALTERED)/read-ahead | grep -cE '^(diff|Only|[<>])') -eq 3
	test $$(diff -r rtl $(LOCKSTEP_ALTERED)/pointer-unreset | grep -cE '^(diff|Only|[<>])') -eq 5
	test $$(diff -r rtl $(LOCKSTEP_ALTERED)/gate-misplaced | grep -cE '^(diff|Only|[<>])') -eq 3
	test $$(diff -r rtl $(LOCKSTEP_ALTERED)/word-unit-ignored | grep -cE '^(diff|Only|[<>])') -eq 3
	test $$(diff -r rtl $(LOCKSTEP_ALTERED)/pointer-binary | grep -cE '^(diff|Only|[<>])') -eq 3
	! $(LOCKSTEP_RUN) --rtl $(LOCKSTEP_ALTERED)/read-on-write \
		--work $(LOCKSTEP_ALTERED)/read-on-write/runs 1 > $(LOCKSTEP_ALTERED)/read-on-write.log
	! $(LOCKSTEP_RUN) --rtl $(LOCKSTEP_ALTERED)/gate-inverted \
		--work $(LOCKSTEP_ALTERED)/gate-inverted/runs 1 > $(LOCKSTEP_ALTERED)/gate-inverted.log
	! $(LOCKSTEP_RUN) --rtl $(LOCKSTEP_ALTERED)/flipped-bit \
		--work $(LOCKSTEP_ALTERED)/flipped-bit/runs 1 > $(LOCKSTEP_ALTERED)/flipped-bit.log
	! $(LOCKSTEP_RUN) --rtl $(LOCKSTEP_ALTERED)/unit-ignored \
		--work $(LOCKSTEP_ALTERED)/unit-ignored/runs --bench delay --bench ifft 1 > $(LOCKSTEP_ALTERED)/unit-ignored.log
	! $(LOCKSTEP_RUN) --rtl $(LOCKSTEP_ALTERED)/read-ahead \
		--work $(LOCKSTEP_ALTERED)/read-ahead/runs --bench delay --bench ifft 1 > $(LOCKSTEP_ALTERED)/read-ahead.log
	! $(LOCKSTEP_RUN) --rtl $(LOCKSTEP_ALTERED)/pointer-unreset \
		--work $(LOCKSTEP_ALTERED)/pointer-unreset/runs --bench delay --bench ifft 1 > $(LOCKSTEP_ALTERED)/pointer-unreset.log
	! $(LOCKSTEP_RUN) --rtl $(LOCKSTEP_ALTERED)/gate-misplaced \
		--work $(LOCKSTEP_ALTERED)/gate-misplaced/runs --bench delay --bench ifft 1 > $(LOCKSTEP_ALTERED)/gate-misplaced.log
	! $(LOCKSTEP_RUN) --rtl $(LOCKSTEP_ALTERED)/word-unit-ignored \
		--work $(LOCKSTEP_ALTERED)/word-unit-ignored/runs --bench delay --bench ifft 1 > $(LOCKSTEP_ALTERED)/word-unit-ignored.log
	! $(LOCKSTEP_RUN) --rtl $(LOCKSTEP_ALTERED)/pointer-binary \
		--work $(LOCKSTEP_ALTERED)/pointer-binary/runs --bench delay --bench ifft 1 > $(LOCKSTEP_ALTERED)/pointer-binary.log
	test $$(cat $(foreach case,read-on-write gate-inverted flipped-bit,$(LOCKSTEP_ALTERED)/$(case)/runs/*_seed1.log) \
		| grep -cE '^lockstep (grid|delay|ifft): $(LOCKSTEP_CLOSING)') -eq 9
	test $$(cat $(foreach case,unit-ignored read-ahead pointer-unreset gate-misplaced word-unit-ignored pointer-binary,$(LOCKSTEP_ALTERED)/$(case)/runs/*_seed1.log) \
		| grep -cE '^lockstep (delay|ifft): $(LOCKSTEP_CLOSING)') -eq 12
	test $$(grep -cE '^lockstep delay (511|1023|2047): $(LOCKSTEP_CLOSING)' $(LOCKSTEP_ALTERED)/read-on-write/runs/delay_seed1.log) -eq 3
	test $$(grep -cE '^lockstep delay $(LOCKSTEP_MEMORY_LINES): $(LOCKSTEP_CLOSING)' $(LOCKSTEP_ALTERED)/gate-inverted/runs/delay_seed1.log) -eq 5
	test $$(grep -cE '^lockstep delay $(LOCKSTEP_MEMORY_LINES): $(LOCKSTEP_CLOSING)' $(LOCKSTEP_ALTERED)/flipped-bit/runs/delay_seed1.log) -eq 5
	test $$(grep -cE '^lockstep delay (511|1023): $(LOCKSTEP_CLOSING)' $(LOCKSTEP_ALTERED)/unit-ignored/runs/delay_seed1.log) -eq 2
	test $$(grep -cE '^lockstep delay $(LOCKSTEP_WORD_LINES): $(LOCKSTEP_CLOSING)' $(LOCKSTEP_ALTERED)/read-ahead/runs/delay_seed1.log) -eq 5
	test $$(grep -cE '^lockstep delay $(LOCKSTEP_WORD_LINES): $(LOCKSTEP_CLOSING)' $(LOCKSTEP_ALTERED)/pointer-unreset/runs/delay_seed1.log) -eq 5
	test $$(grep -cE '^lockstep delay $(LOCKSTEP_WORD_LINES): $(LOCKSTEP_CLOSING)' $(LOCKSTEP_ALTERED)/gate-misplaced/runs/delay_seed1.log) -eq 5
	test $$(grep -cE '^lockstep delay $(LOCKSTEP_WORD_LINES): $(LOCKSTEP_CLOSING)' $(LOCKSTEP_ALTERED)/word-unit-ignored/runs/delay_seed1.log) -eq 5
	test $$(grep -cE '^lockstep delay $(LOCKSTEP_WORD_LINES): $(LOCKSTEP_CLOSING)' $(LOCKSTEP_ALTERED)/pointer-binary/runs/delay_seed1.log) -eq 5
	test $$(cat $(foreach case,read-on-write gate-inverted flipped-bit unit-ignored read-ahead pointer-unreset gate-misplaced word-unit-ignored pointer-binary,$(LOCKSTEP_ALTERED)/$(case)/runs/delay_seed1.log) \
		| grep -cE '^lockstep delay [0-9]+: $(LOCKSTEP_CLOSING)') -eq 40
	test $$(cat $(foreach case,read-on-write gate-inverted flipped-bit unit-ignored read-ahead pointer-unreset gate-misplaced word-unit-ignored pointer-binary,$(LOCKSTEP_ALTERED)/$(case)/runs/delay_seed1.log) \
		| grep -cE '^lockstep delay [0-9]+: $(LOCKSTEP_CLEAN)') -eq 59
	@echo "lockstep cases: pass"

# short: through both resets and 1,600 cycles on; full: a symbol goes in and out as well
check-reset-x: check-reset-x-rtl
	python3 scripts/check_reset_x.py --sim '$(SIM_GATE)' --build $(CHECKS_BUILD)/xcheck-netlist --netlist $(CHECK_NETLIST)
	python3 scripts/check_reset_x.py --sim '$(SIM_GATE)' --build $(CHECKS_BUILD)/xcheck-netlist-full \
		--netlist $(CHECK_NETLIST) --full --timeout 5400

check-reset-x-rtl:
	python3 scripts/check_reset_x.py --sim '$(SIM_FOUR_STATE)' --build $(CHECKS_BUILD)/xcheck --rtl $(CHECK_RTL)
	python3 scripts/check_reset_x.py --sim '$(SIM_FOUR_STATE)' --build $(CHECKS_BUILD)/xcheck-full --rtl $(CHECK_RTL) \
		--full --timeout 3000

# the IFFT's delay-line pointer without its reset: the short run passes, since no data has left
# by its end, and the full run must fail on the data of the symbol that leaves
RESET_X_ALTERED = $(CHECKS_BUILD)/xcheck-altered

check-reset-x-cases:
	rm -rf $(RESET_X_ALTERED)
	mkdir -p $(RESET_X_ALTERED)
	cp -r rtl $(RESET_X_ALTERED)/pointer-unreset
	perl -0777 -pi -e 's/if \(!rst_n\) begin\n +pointer <= .0;\n +end else if \(pointer == LAST\)/if (pointer == LAST)/ or die "pointer reset not found\n"' \
		$(RESET_X_ALTERED)/pointer-unreset/cfr_ifft_delay.sv
	python3 scripts/check_reset_x.py --sim '$(SIM_FOUR_STATE)' --build $(RESET_X_ALTERED)/short \
		--rtl $(RESET_X_ALTERED)/pointer-unreset > $(RESET_X_ALTERED)/short.log
	! python3 scripts/check_reset_x.py --sim '$(SIM_FOUR_STATE)' --build $(RESET_X_ALTERED)/full \
		--rtl $(RESET_X_ALTERED)/pointer-unreset --full --timeout 3000 > $(RESET_X_ALTERED)/full.log
	tail -n 1 $(RESET_X_ALTERED)/short.log $(RESET_X_ALTERED)/full.log
	grep -qE '^CHECK reset_x: FAIL [1-9][0-9]* unknown of [0-9]+ samples, unknown m_axis_tdata from' $(RESET_X_ALTERED)/full.log
	@echo "reset-x cases: pass"
.PHONY: check-reset-x-rtl check-reset-x-cases

check-slvt:
	python3 scripts/check_slvt.py $(CHECK_NETLIST)

# clock transition at the block's clock pin, as the top's tree delivers it: the sign-off's
# clock-pin slew limit on ASAP7, the slowest edge the top may bring
CHECK_CLOCK_SLEW ?= 60

check-column:
	python3 scripts/check_column.py --ss $(CHECK_VIEW_SS) --ff $(CHECK_VIEW_FF) --sdc $(CHECK_SDC) \
		--clock-slew $(CHECK_CLOCK_SLEW) $(addprefix --insertion ,$(CHECK_INSERTION))

# the column check on the generated test views: exact slacks, a measured insertion, a late strobe, a missing insertion
check-column-cases:
	@mkdir -p $(CHECKS_BUILD)/column
	python3 scripts/check_column.py --ss $(COLUMN_CASES)/cfr_ss.lib --ff $(COLUMN_CASES)/cfr_ff.lib \
		--sdc $(COLUMN_CASES)/clocks.sdc > $(CHECKS_BUILD)/column/views.log
	grep '^slack' $(CHECKS_BUILD)/column/views.log | diff $(COLUMN_CASES)/expected.txt -
	python3 scripts/check_column.py --ss $(COLUMN_CASES)/cfr_ss.lib --ff $(COLUMN_CASES)/cfr_ff_bare.lib \
		--sdc $(COLUMN_CASES)/clocks.sdc --insertion clk_core=185 --insertion clk_ring=174 > $(CHECKS_BUILD)/column/measured.log
	grep '^slack' $(CHECKS_BUILD)/column/measured.log | diff $(COLUMN_CASES)/expected.txt -
	! python3 scripts/check_column.py --ss $(COLUMN_CASES)/cfr_ss_late.lib --ff $(COLUMN_CASES)/cfr_ff.lib \
		--sdc $(COLUMN_CASES)/clocks.sdc > $(CHECKS_BUILD)/column/late.log
	grep -q '^CHECK column: FAIL setup -51.0 ps (sym_strobe_out).*negative setup slack$$' $(CHECKS_BUILD)/column/late.log
	! python3 scripts/check_column.py --ss $(COLUMN_CASES)/cfr_ss.lib --ff $(COLUMN_CASES)/cfr_ff_bare.lib \
		--sdc $(COLUMN_CASES)/clocks.sdc > $(CHECKS_BUILD)/column/bare.log
	grep -q '^CHECK column: FAIL - .*no insertion of clk_core' $(CHECKS_BUILD)/column/bare.log
	@echo "column cases: pass"

.DEFAULT_GOAL := $(checks_default_goal)

# the placed design: no unconstrained endpoint or unclocked register, no SDC line that
# matches nothing, legal macros and cells, joined supplies
CHECK_PLACE_DB ?= build/flow/results/asap7/cfr/base/3_place.odb
check-place:
	@mkdir -p $(CHECKS_BUILD)/place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place \
		CFR_DB=$(CURDIR)/$(CHECK_PLACE_DB) CFR_REPORT=$(CURDIR)/$(CHECKS_BUILD)/place/setup.rpt \
		> $(CHECKS_BUILD)/place/check.log 2>&1 || (tail -20 $(CHECKS_BUILD)/place/check.log; exit 1)
	python3 scripts/check_place_log.py $(CHECKS_BUILD)/place/check.log $(CHECKS_BUILD)/place/setup.rpt
.PHONY: check-place

# the delay lines of words proved equal to release 2.1's shift registers at every length they
# take, and the same proof on altered copies, three of which must end in a counterexample
FORMAL_RELEASE = 2901091

formal-delay:
	bash tests/formal/run_delay.sh --release $(FORMAL_RELEASE)

formal-delay-cases:
	bash tests/formal/run_delay.sh --release $(FORMAL_RELEASE) --cases
.PHONY: formal-delay formal-delay-cases
