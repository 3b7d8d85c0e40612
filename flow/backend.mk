include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree: the SDC is read again once the tree is built, so port budgets follow it,
# and timing is repaired at both corners in the hook
export CFR_SDC = $(CFR_ROOT)/constraints/func/cfr.sdc
export CFR_SHIFT_SDC = $(CFR_ROOT)/constraints/shift/cfr.sdc
export LAYER_PARASITICS_FILE = $(CFR_ROOT)/flow/rc.tcl
export PRE_CTS_TCL = $(CFR_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(CFR_ROOT)/flow/cts_post.tcl
# the tree in SLVT buffers: the gates add a level, and insertion must stay within 350 ps
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -max_skew 30 \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 5
export CFR_MEMORY_SETUP_FLOOR = 60
export CFR_MEMORY_HOLD_TARGET = 30
export CFR_MEMORY_LEAF_CELL = BUFx16f_ASAP7_75t_SL
export CFR_MEMORY_GATE_CELL = ICGx5_ASAP7_75t_SL
# the grid memories' leaf wires take the trunk's wide rule (flow/cts_post.tcl)
export CFR_MEMORY_WIDE_LEAF = u_grid_buffer.*
# write registers clocked later than their memory (flow/memory_write_skew.tcl), each step one
# cell, their clock kept 10 ps inside the insertion limit of 350 ps at SS
export CFR_WRITE_DELAY_CELL = BUFx2_ASAP7_75t_L
export CFR_WRITE_DELAY_STEPS = 4
export CFR_WRITE_ARRIVAL_CAP = 340
export CFR_CHAIN_FILE_CTS = $(CFR_BUILD)/scan_chains_cts.txt
