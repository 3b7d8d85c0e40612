# placed timing at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CFR_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(CFR_REPORT)
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# threshold flavours of the standard cells
set counts [dict create L 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set file [open $report a]
puts $file "cells LVT [dict get $counts L] SLVT [dict get $counts SL] other [dict get $counts other]"
puts $file [format "SLVT share %.1f %%" [expr {100.0 * [dict get $counts SL] / ([dict get $counts L] + [dict get $counts SL])}]]
close $file
