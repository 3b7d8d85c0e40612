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

# the block's own figures at each port, for the check of the views: data at the port and
# the output delay count from the clock's edge at its port, with no uncertainty; setup and
# hold keep the derates, clock to output goes without them, since the top derates the view's
# delays as it does any cell's. Only register paths count, since s_axis_tready and m_axis_tvalid
# also follow inputs through logic. The resets are bounded by set_max_delay, which the view leaves out.
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk_core clk_ring rst_core_n rst_ring_n}} continue
  set input [expr {[get_property $port direction] eq "input"}]
  if {$input} {
    set paths [find_timing_paths -from $port -path_delay max]
  } else {
    set paths [find_timing_paths -to $port -path_delay max]
  }
  if {![llength $paths]} continue
  lappend ports [list $port $name $input [get_property [lindex $paths 0] endpoint_clock]]
}
set_clock_uncertainty 0 [all_clocks]
set registers [all_registers -data_pins]
set clock_pins [all_registers -clock_pins]

set figures [open $::env(CFR_FIGURES) w]
puts $figures "# port kind clock early_or_late figure_ps"
foreach item $ports {
  lassign $item port name input clock
  if {!$input} continue
  set clock_name [get_full_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $port
  set late [find_timing_paths -from $port -to $registers -path_delay max]
  set early [find_timing_paths -from $port -to $registers -path_delay min]
  if {[llength $late]} {
    puts $figures "$name setup $clock_name late [expr {$period - [get_property [lindex $late 0] slack]}]"
  }
  if {[llength $early]} {
    puts $figures "$name hold $clock_name early [expr {-[get_property [lindex $early 0] slack]}]"
  }
}
unset_timing_derate
foreach item $ports {
  lassign $item port name input clock
  if {$input} continue
  set clock_name [get_full_name $clock]
  set period [get_property $clock period]
  set_output_delay 0 -clock $clock $port
  set late [find_timing_paths -from $clock_pins -to $port -path_delay max]
  set early [find_timing_paths -from $clock_pins -to $port -path_delay min]
  if {[llength $late]} {
    puts $figures "$name clock_to_output $clock_name late [expr {$period - [get_property [lindex $late 0] slack]}]"
  }
  if {[llength $early]} {
    puts $figures "$name clock_to_output $clock_name early [get_property [lindex $early 0] slack]"
  }
}
close $figures

# corner-free views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(CFR_ABSTRACT)
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $views/cfr.v
}
