# views of the routed block at one corner, each corner in a session of its own
set corner $::env(CFR_CORNER)
set views $::env(CFR_VIEWS)
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CFR_DB)

# the stripped SDC: the port's own driving cell would be counted into every arc
set ::clock_tree_built 1
read_sdc $::env(CFR_VIEW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/cfr_$corner.spef
read_spef $views/cfr_$corner.spef
write_timing_model -library_name cfr_$corner $views/cfr_$corner.lib

source $::env(CFR_ROOT)/flow/view_figures.tcl

# corner-free views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(CFR_ABSTRACT)
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $views/cfr.v
}
