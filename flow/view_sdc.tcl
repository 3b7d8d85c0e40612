# the constraints of one mode as read on the routed block
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CFR_DB)
set ::clock_tree_built 1
read_sdc $::env(CFR_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(CFR_SDC_OUT)
