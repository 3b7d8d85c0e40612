# timing of a saved stage at both corners, on the built tree
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CFR_DB)
set ::clock_tree_built 1
read_sdc $::env(CFR_SDC)
set_propagated_clock [all_clocks]
source $::env(CFR_ROOT)/flow/rc.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [file rootname $::env(CFR_REPORT)].spef
  read_spef [file rootname $::env(CFR_REPORT)].spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $::env(CFR_REPORT)
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
