FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include tools/tools.mk

BUILD ?= build/flow
CORES ?= 8
STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD)/results/asap7/cfr/base
NETLIST = $(BUILD)/synth/cfr.v
OUTLINE = $(BUILD)/outline.mk
RTL = $(sort $(wildcard rtl/*.sv))
SDC = constraints/func/cfr.sdc
FLOW_CONFIG = flow/config.mk
FLOORPLAN_SCRIPTS = flow/geometry.tcl flow/pins.tcl flow/floorplan.tcl flow/channel.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_post.tcl \
	flow/fastroute.tcl
PLACE_SCRIPTS = flow/place_global.tcl flow/gate_split.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/spare_cells.tcl \
	flow/place_repair.tcl flow/report_place.tcl
BACK_CONFIG = flow/backend.mk
CTS_SCRIPTS = flow/rc.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/memory_write_skew.tcl flow/scan_reorder.tcl
ROUTE_SCRIPTS = flow/rc.tcl flow/fastroute.tcl
FINAL_SCRIPTS = flow/rc.tcl
ECO_SCRIPTS = flow/rc.tcl flow/fastroute.tcl flow/eco.tcl
VIEW_SCRIPTS = flow/views.tcl flow/view_figures.tcl flow/view_sdc.tcl flow/lef_notch.py flow/gds_notch.py \
	flow/pin_order.py flow/manifest.py scripts/gen_power_sources.py
ECO_RESULTS = $(BUILD)/results/asap7/cfr/eco

VIEWS ?= build/views
LAYOUT ?= $(ECO_RESULTS)
VIEW_WORK = $(BUILD)/$(notdir $(VIEWS))
CORNERS = slow typical fast
MODES = func shift
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(BUILD) CFR_BUILD=$(CURDIR)/$(BUILD) FLOW_VARIANT=base NUM_CORES=$(CORES) $(ORFS_TOOLS) DONT_USE_CELLS='$(DONT_USE)'
ORFS_BACK = $(subst $(FLOW_CONFIG),$(BACK_CONFIG),$(ORFS))
ORFS_ECO = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(ORFS_BACK))
REPORT = $(ORFS_BACK) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=$(notdir $(1))_report \
	CFR_DB=$(CURDIR)/$(1).odb CFR_REPORT=$(CURDIR)/$(BUILD)/$(notdir $(1))_$(2)timing.rpt > /dev/null
WRITE_DEF = CFR_DB=$(CURDIR)/$(1).odb CFR_DEF=$(CURDIR)/$(1).def CFR_NETLIST=$(CURDIR)/$(1).v $(PNR_RUN) flow/write_def.tcl

.PHONY: all synth floorplan place cts route final eco views signoff check check-layout equiv-synth equiv-place picture cases FORCE
all: place

# the stamp of a stage holds the sha256 of its inputs and changes only with them
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk flow/synth_sdc.py flow/outline.py flow/gate_test_enable.py))
$(eval $(call stamp,floorplan,$(NETLIST) $(OUTLINE) $(SDC) $(FLOW_CONFIG) $(FLOORPLAN_SCRIPTS) tools/tools.mk))
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb $(FLOW_CONFIG) $(PLACE_SCRIPTS) tools/tools.mk))
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb $(SDC) $(FLOW_CONFIG) $(BACK_CONFIG) $(CTS_SCRIPTS) tools/tools.mk))
$(eval $(call stamp,route,$(RESULTS)/4_cts.odb $(FLOW_CONFIG) $(BACK_CONFIG) $(ROUTE_SCRIPTS) tools/tools.mk))
$(eval $(call stamp,final,$(RESULTS)/5_route.odb $(FLOW_CONFIG) $(BACK_CONFIG) $(FINAL_SCRIPTS) tools/tools.mk))
$(eval $(call stamp,eco,$(RESULTS)/6_final.odb $(SDC) constraints/shift/cfr.sdc $(FLOW_CONFIG) $(BACK_CONFIG) $(ECO_SCRIPTS) tools/tools.mk))
$(eval $(call stamp,$(notdir $(VIEWS)),$(LAYOUT)/6_final.odb $(LAYOUT)/6_final.def $(LAYOUT)/6_final.gds \
	$(foreach mode,$(MODES),constraints/$(mode)/cfr.sdc) $(VIEW_SCRIPTS) tools/tools.mk))

synth: $(NETLIST) $(OUTLINE)
$(NETLIST) $(OUTLINE) &: $(STAMPS)/synth.sha256
	@mkdir -p $(BUILD)/synth
	python3 flow/synth_sdc.py $(SDC) $(BUILD)/synth/cfr_synth.sdc
	$(SYNTH_RUN) $(BUILD)/synth $(BUILD)/synth/cfr_synth.sdc $(RTL) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	python3 flow/gate_test_enable.py $(BUILD)/synth/cfr_tied.v $(NETLIST)
	python3 flow/outline.py $(BUILD)/synth/cells.rpt $(OUTLINE)

floorplan: $(RESULTS)/2_floorplan.def
$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def &: $(STAMPS)/floorplan.sha256
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call WRITE_DEF,$(RESULTS)/2_floorplan)

place: $(RESULTS)/3_place.def
$(RESULTS)/3_place.odb $(RESULTS)/3_place.def &: $(STAMPS)/place.sha256
	$(ORFS) do-place
	$(call WRITE_DEF,$(RESULTS)/3_place)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report \
		CFR_DB=$(CURDIR)/$(RESULTS)/3_place.odb CFR_REPORT=$(CURDIR)/$(BUILD)/place_timing.rpt > /dev/null

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256
	$(ORFS_BACK) do-cts
	$(call REPORT,$(RESULTS)/4_cts)

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route.sha256
	$(ORFS_BACK) do-route
	$(call REPORT,$(RESULTS)/5_route)

# fill, extraction, final DEF and netlist, GDS
final: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.gds &: $(STAMPS)/final.sha256
	$(ORFS_BACK) do-finish do-gds
	$(call REPORT,$(RESULTS)/6_final)

# the last repairs on the routed layout, written as the fill stage of a variant of its own,
# whose final report and GDS are the sign-off layout
eco: $(ECO_RESULTS)/6_final.def
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds &: $(STAMPS)/eco.sha256
	@mkdir -p $(ECO_RESULTS)
	$(ORFS_BACK) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		CFR_DB=$(CURDIR)/$(RESULTS)/6_final.odb CFR_ECO_DB=$(CURDIR)/$(ECO_RESULTS)/6_1_fill.odb > $(BUILD)/eco.log 2>&1 \
		|| (tail -20 $(BUILD)/eco.log; exit 1)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO) do-6_report do-gds
	$(call REPORT,$(ECO_RESULTS)/6_final,eco_)

# hand-off views: each corner's Liberty and SPEF in a session of its own, from the SDC
# without its driving cells; the abstract and the GDS with the notch cut out of the L;
# the manifest; the supply feed points for sign-off
VIEW_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
POWER_SOURCES ?= signoff/cfr_power.toml
views: $(VIEWS)/cfr.lef
$(VIEWS)/cfr.lef &: $(STAMPS)/$(notdir $(VIEWS)).sha256
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	grep -v '^set_driving_cell' $(SDC) > $(VIEW_WORK)/cfr_undriven.sdc
	$(foreach corner,$(CORNERS),$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
		CFR_CORNER=$(corner) CFR_DB=$(CURDIR)/$(LAYOUT)/6_final.odb CFR_VIEWS=$(CURDIR)/$(VIEWS) \
		CFR_VIEW_SDC=$(CURDIR)/$(VIEW_WORK)/cfr_undriven.sdc CFR_FIGURES=$(CURDIR)/$(VIEW_WORK)/ports_$(corner).txt \
		CFR_ABSTRACT=$(CURDIR)/$(VIEW_WORK)/cfr_abstract.lef > /dev/null &&) true
	$(foreach mode,$(MODES),$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/view_sdc.tcl RUN_LOG_NAME_STEM=views_$(mode) \
		CFR_DB=$(CURDIR)/$(LAYOUT)/6_final.odb CFR_MODE_SDC=$(CURDIR)/constraints/$(mode)/cfr.sdc \
		CFR_SDC_OUT=$(CURDIR)/$(VIEWS)/cfr_$(mode).sdc > /dev/null &&) true
	python3 flow/gds_notch.py $(LAYOUT)/6_final.gds $(OUTLINE) $(VIEW_TECH) $(VIEWS)/cfr.gds
	python3 flow/pin_order.py $(LAYOUT)/6_final.def $(VIEWS)/cfr_pins.txt
	python3 flow/lef_notch.py $(VIEW_WORK)/cfr_abstract.lef $(OUTLINE) $(VIEWS)/cfr.lef
	python3 flow/manifest.py $(VIEWS) $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.def $(LAYOUT)/6_final.gds \
		--corners $(CORNERS) --modes $(MODES) --stamps $(STAMPS)
	python3 scripts/gen_power_sources.py $(LAYOUT)/6_final.def $(POWER_SOURCES)

# the pins against release 1.0's record (tests/cases/pins, written by scripts/pin_record.py),
# so that the macro drops into the column in place of the old one
PIN_RECORD = tests/cases/pins/release-1.0
check-pins: $(VIEWS)/cfr.lef
	python3 scripts/check_pins.py --lef $(PIN_RECORD).lef $(VIEWS)/cfr.lef --order $(PIN_RECORD)_pins.txt $(VIEWS)/cfr_pins.txt

# the pin check on altered copies: a moved pin shape, a changed layer in the pin order
check-pins-cases: $(VIEWS)/cfr.lef
	@mkdir -p build/checks/pins
	sed -E '0,/^ *RECT/s/RECT +[0-9.]+ /RECT  0.5 /' $(VIEWS)/cfr.lef > build/checks/pins/moved.lef
	! python3 scripts/check_pins.py --lef $(PIN_RECORD).lef build/checks/pins/moved.lef \
		--order $(PIN_RECORD)_pins.txt $(VIEWS)/cfr_pins.txt > build/checks/pins/moved.log
	grep -q '^CHECK pins: FAIL 1 differences' build/checks/pins/moved.log
	sed '3s/ M4$$/ M5/' $(VIEWS)/cfr_pins.txt > build/checks/pins/layer.txt
	! python3 scripts/check_pins.py --lef $(PIN_RECORD).lef $(VIEWS)/cfr.lef \
		--order $(PIN_RECORD)_pins.txt build/checks/pins/layer.txt > build/checks/pins/layer.log
	grep -q '^CHECK pins: FAIL 1 differences' build/checks/pins/layer.log
	@echo "pin cases: pass"
.PHONY: check-pins check-pins-cases

# the clock gates' enable timing at SS and FF on the routed block, the insertion at SS by the
# gates on each sink's clock path (after check-layout), and the sign-off's power by group of cells
report-gates: $(VIEWS)/cfr.lef
	@mkdir -p build/checks/gates
	$(foreach corner,slow fast,$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/report_gates.tcl RUN_LOG_NAME_STEM=gates_$(corner) \
		CFR_CORNER=$(corner) CFR_DB=$(CURDIR)/$(LAYOUT)/6_final.odb CFR_SPEF=$(CURDIR)/$(VIEWS)/cfr_$(corner).spef \
		CFR_REPORT=$(CURDIR)/build/checks/gates/$(corner).rpt > /dev/null &&) true
	head -n 7 build/checks/gates/slow.rpt build/checks/gates/fast.rpt
	python3 scripts/insertion_branches.py $(LAYOUT)/6_final.v $(VIEW_WORK)/insertion_slow.rpt
	python3 scripts/power_groups.py build/signoff/cfr
.PHONY: report-gates

# hold buffers of each repair by mode and path class, with the clocks of the scan steps that took them
HOLD_WORK = $(BUILD)/hold
HOLD_STAGES = place=$(RESULTS)/3_place cts=$(RESULTS)/4_cts route=$(RESULTS)/5_1_grt routed=$(ECO_RESULTS)/6_final
hold-count:
	@mkdir -p $(HOLD_WORK)
	$(foreach stage,$(HOLD_STAGES),$(ORFS_BACK) run RUN_SCRIPT=$(CURDIR)/flow/hold_buffers.tcl \
		RUN_LOG_NAME_STEM=hold_$(firstword $(subst =, ,$(stage))) CFR_DB=$(CURDIR)/$(lastword $(subst =, ,$(stage))).odb \
		CFR_HOLD_REPORT=$(CURDIR)/$(HOLD_WORK)/$(firstword $(subst =, ,$(stage))).tsv \
		CFR_HOLD_PAIRS=$(CURDIR)/$(HOLD_WORK)/$(firstword $(subst =, ,$(stage)))_pairs.tsv > /dev/null &&) true
	python3 scripts/hold_count.py $(foreach stage,$(HOLD_STAGES),$(firstword $(subst =, ,$(stage)))=$(HOLD_WORK)/$(firstword $(subst =, ,$(stage))).tsv) \
		--routed-func $(ECO_RESULTS)/6_1_fill_hold_func.txt
.PHONY: hold-count

# the clock gates on a netlist: enable registers behind an inferred gate, its bit count within
# the synthesis limits, and every gate's test enable on scan_en
GATE_RECORD = $(BUILD)/synth/registers.tsv
GATE_CHECK = python3 scripts/check_clock_gates.py --record $(GATE_RECORD) --min-bits 2 --max-bits 32 \
	--listed tests/cases/clock_gates/ungated.txt
check-clock-gates:
	@mkdir -p build/checks
	$(GATE_CHECK) $(CHECK_NETLIST) --report build/checks/clock_gates.tsv

# the gate checks on altered copies of the synthesized netlist: a test enable off scan_en, gates
# of 40 and of no flip-flops, an unparsed line, an unlisted ungated word; and the test enable
# move on a netlist whose instantiated gate is off scan_en
GATE_CASES = build/checks/clock_gates
check-clock-gates-cases: $(NETLIST)
	@mkdir -p $(GATE_CASES)
	perl -0pe 's/(clockgate\$$_1\s*\([^;]*?\.SE\()[^)]*/$${1}rst_core_n/' $(NETLIST) > $(GATE_CASES)/se_moved.v
	! $(GATE_CHECK) $(GATE_CASES)/se_moved.v > $(GATE_CASES)/se_moved.log
	grep -q '^CHECK clock_gates: FAIL 1 faults: gates off scan_en 1 ' $(GATE_CASES)/se_moved.log
	{ sed '/^endmodule/,$$d' $(NETLIST); \
	  echo ' ICGx2_ASAP7_75t_L clockgate$$_case (.CLK(clk_core), .ENA(scan_en), .SE(scan_en), .GCLK(case_gclk));'; \
	  for i in $$(seq 40); do echo " DFFHQNx1_ASAP7_75t_L case_flop_$$i (.CLK(case_gclk), .D(scan_en), .QN(case_q_$$i));"; done; \
	  echo endmodule; } > $(GATE_CASES)/size_40.v
	! $(GATE_CHECK) $(GATE_CASES)/size_40.v > $(GATE_CASES)/size_40.log
	grep -q '^CHECK clock_gates: FAIL 1 faults: inferred gates out of range 1 ' $(GATE_CASES)/size_40.log
	{ sed '/^endmodule/,$$d' $(NETLIST); \
	  echo ' ICGx2_ASAP7_75t_L clockgate$$_case (.CLK(clk_core), .ENA(scan_en), .SE(scan_en), .GCLK(case_gclk));'; \
	  echo endmodule; } > $(GATE_CASES)/size_0.v
	! $(GATE_CHECK) $(GATE_CASES)/size_0.v > $(GATE_CASES)/size_0.log
	grep -q '^CHECK clock_gates: FAIL 1 faults: inferred gates out of range 1 ' $(GATE_CASES)/size_0.log
	perl -0pe 's/(AO32x1_ASAP7_75t_L\s+\S+\s*\(\s*\.\w+\([^()]*\)),/$$1/' $(NETLIST) > $(GATE_CASES)/unparsed.v
	! $(GATE_CHECK) $(GATE_CASES)/unparsed.v > $(GATE_CASES)/unparsed.log
	grep -q '^CHECK clock_gates: FAIL 1 faults: unparsed lines 1 ' $(GATE_CASES)/unparsed.log
	grep -v '^u_ring_node.ready ' tests/cases/clock_gates/ungated.txt > $(GATE_CASES)/listing.txt
	! python3 scripts/check_clock_gates.py --record $(GATE_RECORD) --min-bits 2 --max-bits 32 \
		--listed $(GATE_CASES)/listing.txt $(NETLIST) > $(GATE_CASES)/unlisted.log
	grep -q '^CHECK clock_gates: FAIL 1 faults: enable bits ungated 1 ' $(GATE_CASES)/unlisted.log
	sed -E '0,/\.SE\(scan_en\)/s//.SE(test_mode)/' $(NETLIST) > $(GATE_CASES)/rtl_gate.v
	! python3 flow/gate_test_enable.py $(GATE_CASES)/rtl_gate.v $(GATE_CASES)/rtl_gate_out.v > $(GATE_CASES)/rtl_gate.log 2>&1
	grep -q 'instantiated gate .* has SE on test_mode, not scan_en' $(GATE_CASES)/rtl_gate.log
	@echo "clock gate cases: pass"
.PHONY: check-clock-gates check-clock-gates-cases

# the spare cells of the final layout, listed by place for the integration notes
# (doc/spare_cells.rst is written by scripts/spare_list.py and must equal a new listing)
spare-list: $(ECO_RESULTS)/6_final.def
	python3 scripts/spare_list.py $(ECO_RESULTS)/6_final.def doc/spare_cells.rst

check-spares: $(ECO_RESULTS)/6_final.def
	@mkdir -p build/checks/spares
	python3 scripts/spare_list.py $(ECO_RESULTS)/6_final.def build/checks/spares/spare_cells.rst
	diff doc/spare_cells.rst build/checks/spares/spare_cells.rst
	sed -E '0,/^( *- spare_[0-9]+_[0-9]+_low .*) (\( spare_[0-9]+_[0-9]+_nand2 B \))/s//    - spare_moved \2 + USE SIGNAL ;\n\1/' \
		$(ECO_RESULTS)/6_final.def > build/checks/spares/moved.def
	! python3 scripts/spare_list.py build/checks/spares/moved.def build/checks/spares/moved.rst 2> build/checks/spares/moved.log
	grep -q 'nand2 B is on spare_moved' build/checks/spares/moved.log
	@echo "spare cells: pass"
.PHONY: spare-list check-spares

# own checks of the routed block: clock insertion at each corner, the views against its
# timing, and the notch in the abstract and the GDS
check-layout: $(VIEWS)/cfr.lef
	$(foreach corner,$(CORNERS),$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/report_insertion.tcl RUN_LOG_NAME_STEM=insertion_$(corner) \
		CFR_CORNER=$(corner) CFR_DB=$(CURDIR)/$(LAYOUT)/6_final.odb CFR_SPEF=$(CURDIR)/$(VIEWS)/cfr_$(corner).spef \
		CFR_REPORT=$(CURDIR)/$(VIEW_WORK)/insertion_$(corner).rpt > /dev/null &&) true
	python3 scripts/check_insertion.py $(foreach corner,$(CORNERS),$(VIEW_WORK)/insertion_$(corner).rpt)
	python3 scripts/check_views.py --views $(VIEWS) --figures $(VIEW_WORK) --sdc $(SDC)
	python3 scripts/check_notch.py --lef $(VIEWS)/cfr.lef --gds $(VIEWS)/cfr.gds --outline $(OUTLINE)

# the whole sign-off, 45 minutes and up to 36 GB: nothing else heavy alongside. The run records
# its figures in runs/signoff.csv, and a failing run stops make only after the own checks have run.
SIGNOFF_FLAGS ?= --record
signoff: $(VIEWS)/cfr.lef
	@mkdir -p build/signoff
	signoff run signoff/cfr.toml --out build/signoff/cfr -j 8 $(SIGNOFF_FLAGS) > build/signoff/cfr.log 2>&1; \
		echo $$? > build/signoff/cfr.status
	tail -n 3 build/signoff/cfr.log
	$(MAKE) --no-print-directory -k check check-place check-layout checks check-pins check-pins-cases \
		check-clock-gates check-clock-gates-cases check-spares equiv-final report-gates unit-excess \
		unit-loop CHECK_NETLIST=$(ECO_RESULTS)/6_final.v CHECK_CHAINS=$(BUILD)/scan_chains_cts.txt
	test "$$(cat build/signoff/cfr.status)" = 0

# equivalence with the RTL, of the synthesized netlist, of the placed one with its scan chains
# and of the routed one, guided by the synthesis's hints for its clock gates
SYNTH_HINTS = $(BUILD)/synth/hints
equiv-synth: $(NETLIST)
	$(EQUIV_RUN) $(NETLIST) $(BUILD)/equiv/synth $(SYNTH_HINTS) $(RTL) > $(BUILD)/equiv-synth.log 2>&1 \
		|| (tail -5 $(BUILD)/equiv-synth.log; exit 1)
	tail -1 $(BUILD)/equiv-synth.log

equiv-place: $(RESULTS)/3_place.def
	$(EQUIV_RUN) $(RESULTS)/3_place.v $(BUILD)/equiv/place $(SYNTH_HINTS) $(RTL) > $(BUILD)/equiv-place.log 2>&1 \
		|| (tail -5 $(BUILD)/equiv-place.log; exit 1)
	tail -1 $(BUILD)/equiv-place.log

equiv-final: $(ECO_RESULTS)/6_final.def
	$(EQUIV_RUN) $(ECO_RESULTS)/6_final.v $(BUILD)/equiv/final $(SYNTH_HINTS) $(RTL) > $(BUILD)/equiv-final.log 2>&1 \
		|| (tail -5 $(BUILD)/equiv-final.log; exit 1)
	tail -1 $(BUILD)/equiv-final.log
.PHONY: equiv-final

check: $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --outline $(OUTLINE) \
		--chains $(BUILD)/scan_chains.txt --config $(FLOW_CONFIG)

picture: $(ECO_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def=$< -rd png=doc/layout.png

cases:
	python3 model/gen_cases.py

# unit power and read path of each short IFFT delay line, release 2.1's shift register against
# the circular buffer (runs/delay-lines.rst)
line-power:
	bash tools/line_power.sh rtl build/line-power
.PHONY: line-power

# the project's own checks: scan shift, four-state reset, SLVT share, column
include scripts/checks.mk

# what CI runs on every landing
ci:
	bash scripts/ci.sh
.PHONY: ci

# the floorplan for the README, cells coloured by unit
FLOORPLAN_DEF ?= $(ECO_RESULTS)/6_final.def
FLOORPLAN_PNG ?= doc/floorplan.png
floorplan-picture: $(FLOORPLAN_DEF)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/floorplan_picture.py -rd def=$< -rd png=$(FLOORPLAN_PNG)
.PHONY: floorplan-picture

# static IR drop at each height where an instance of the column meets the chip's M8 lines,
# four runs of two threads side by side
IR_COLUMN_DEF ?= $(ECO_RESULTS)/6_final.def
IR_COLUMN_OUT ?= build/ir-column
IR_COLUMN_CONFIG ?= signoff/cfr.toml
ir-column: $(IR_COLUMN_DEF)
	python3 scripts/ir_column.py --def $(IR_COLUMN_DEF) --gds $(IR_COLUMN_DEF:.def=.gds) --out $(IR_COLUMN_OUT) \
		--config $(IR_COLUMN_CONFIG)

.PHONY: ir-column
