FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include tools/tools.mk

BUILD = build/flow
STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD)/results/asap7/cfr/base
NETLIST = $(BUILD)/synth/cfr.v
OUTLINE = $(BUILD)/outline.mk
RTL = $(sort $(wildcard rtl/*.sv))
SDC = constraints/func/cfr.sdc
FLOW_CONFIG = flow/config.mk
FLOORPLAN_SCRIPTS = flow/geometry.tcl flow/pins.tcl flow/floorplan.tcl flow/channel.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/scan_enable.tcl flow/place_repair.tcl flow/report_place.tcl
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=base NUM_CORES=8 $(ORFS_TOOLS) DONT_USE_CELLS='$(DONT_USE)'
WRITE_DEF = CFR_DB=$(CURDIR)/$(1).odb CFR_DEF=$(CURDIR)/$(1).def CFR_NETLIST=$(CURDIR)/$(1).v $(PNR_RUN) flow/write_def.tcl

.PHONY: all synth floorplan place check equiv-synth equiv-place picture cases FORCE
all: place

# the stamp of a stage holds the sha256 of its inputs and changes only with them
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk flow/outline.py))
$(eval $(call stamp,floorplan,$(NETLIST) $(OUTLINE) $(SDC) $(FLOW_CONFIG) $(FLOORPLAN_SCRIPTS) tools/tools.mk))
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb $(FLOW_CONFIG) $(PLACE_SCRIPTS) tools/tools.mk))

synth: $(NETLIST) $(OUTLINE)
$(NETLIST) $(OUTLINE) &: $(STAMPS)/synth.sha256
	@mkdir -p $(BUILD)/synth
	$(SYNTH_RUN) $(BUILD)/synth $(SDC) $(RTL) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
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

# equivalence with the RTL, of the synthesized netlist and of the placed one with its scan chains
equiv-synth: $(NETLIST)
	$(EQUIV_RUN) $(NETLIST) $(BUILD)/equiv/synth $(BUILD)/synth/stages $(RTL) > $(BUILD)/equiv-synth.log 2>&1 \
		|| (tail -5 $(BUILD)/equiv-synth.log; exit 1)
	tail -1 $(BUILD)/equiv-synth.log

equiv-place: $(RESULTS)/3_place.def
	$(EQUIV_RUN) $(RESULTS)/3_place.v $(BUILD)/equiv/place $(BUILD)/synth/stages $(RTL) > $(BUILD)/equiv-place.log 2>&1 \
		|| (tail -5 $(BUILD)/equiv-place.log; exit 1)
	tail -1 $(BUILD)/equiv-place.log

check: $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --outline $(OUTLINE) \
		--chains $(BUILD)/scan_chains.txt --config $(FLOW_CONFIG)

picture: $(RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def=$< -rd png=doc/layout.png

cases:
	python3 model/gen_cases.py
