export DESIGN_NAME = cfr
export DESIGN_NICKNAME = cfr
export PLATFORM = asap7

CFR_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
CFR_BUILD ?= $(CFR_ROOT)/build/flow
export CFR_ROOT

# netlist and outline from the synthesis stage
export SYNTH_NETLIST_FILES = $(CFR_BUILD)/synth/cfr.v
export SDC_FILE = $(CFR_ROOT)/constraints/func/cfr.sdc
include $(CFR_BUILD)/outline.mk

# libraries: LVT cells, SLVT where timing needs them, slow and fast corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MEMORIES = fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan: pins, notch and scan flops, then memories, taps and grid
export FOOTPRINT_TCL = $(CFR_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(CFR_ROOT)/flow/floorplan.tcl
export CFR_CHANNEL_INSTANCES = u_ring_node.* u_strobe.* u_config_sync.*
export MACRO_PLACEMENT_TCL = $(CFR_ROOT)/flow/macros.tcl
export CFR_MACRO_HALO = 4
export MACRO_PLACE_HALO = $(CFR_MACRO_HALO) $(CFR_MACRO_HALO)
export MACRO_ROWS_HALO_X = $(CFR_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(CFR_MACRO_HALO)
export PDN_TCL = $(CFR_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(CFR_ROOT)/flow/pdn_post.tcl

# placement: after the first global placement each clock gate from an enable is split into one
# gate for each group of its registers within 40 um, the chains are stitched and the spare cells
# put down; then repair
export POST_GLOBAL_PLACE_TCL = $(CFR_ROOT)/flow/place_global.tcl
export CFR_GATE_SPREAD = 40
export CFR_GATE_LEAST_BITS = 4
export CFR_CHAIN_FILE = $(CFR_BUILD)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(CFR_ROOT)/flow/place_repair.tcl
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100

# routing: the floorplan stage reads the global-route settings and the database keeps them
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(CFR_ROOT)/flow/fastroute.tcl
