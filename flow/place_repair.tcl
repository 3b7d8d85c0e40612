# setup repair on the placed design, then legalize again
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
