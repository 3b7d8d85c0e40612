# last setup, hold, slew and load repairs on the routed layout
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CFR_DB)
set ::clock_tree_built 1
read_sdc $::env(CFR_SDC)
set_propagated_clock [all_clocks]
source $::env(CFR_ROOT)/flow/rc.tcl
source $::env(CFR_ROOT)/flow/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

# the timer sees extracted wires only through a SPEF
set spef [file rootname $::env(CFR_ECO_DB)].spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# fillers make way for the new cells, and come back after routing
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# hold buffers standing after the functional pass, to count each mode's apart
set names [open [file rootname $::env(CFR_ECO_DB)]_hold_func.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { puts $names [$inst getName] }
}
close $names

# scan shift: the resets reach the synchronizers straight from the pins, so their removal
# is checked there only. The first mode named replaces the functional one with its constraints.
set_mode shift
read_sdc $::env(CFR_SHIFT_SDC)
set_propagated_clock [all_clocks]

# A clock gate whose test enable is held at 1 passes no clock edge in the timer, so scan_en
# stays free here, to repair the shift paths of the gated flip-flops too.
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# the routed result, timed in shift mode; the final report times the functional one
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
write_db $::env(CFR_ECO_DB)
