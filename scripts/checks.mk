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

.PHONY: checks check-scan check-reset-x check-slvt check-column check-column-cases unit-order unit-column unit-regfile unit-activation

checks: check-scan check-reset-x check-slvt check-column

check-scan:
	python3 scripts/check_scan.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --sim '$(SIM_GATE)' \
		--cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --build $(CHECKS_BUILD)/scan

# unit benches of the configuration crossing: the two order cases, and a column of 16 instances
unit-order:
	FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_order.sh

unit-column:
	FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_column.sh

# both register file wrappers with pins valid only around the rising edge
unit-regfile:
	FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_regfile.sh

# the timed activation: each case to the cycle, with the cycles either side
unit-activation:
	FOUR_STATE_SIM='$(SIM_FOUR_STATE)' bash tests/unit/run_activation.sh

check-reset-x:
	python3 scripts/check_reset_x.py --sim '$(SIM_FOUR_STATE)' --build $(CHECKS_BUILD)/xcheck --rtl $(CHECK_RTL)
	python3 scripts/check_reset_x.py --sim '$(SIM_GATE)' --build $(CHECKS_BUILD)/xcheck-netlist --netlist $(CHECK_NETLIST)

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
