# The word regions end with the placement. Every cell outside a group is kept out of its region,
# so the clock tree's and the repairs' buffers for the word registers would stand below the mouth,
# 80 um from their loads.
foreach region [[ord::get_db_block] getRegions] {
  if {![string match words_* [$region getName]]} continue
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# setup repair on the placed design, then legalize again
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
