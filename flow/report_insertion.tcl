# clock arrival at every clk_core sink of the routed block at one corner, from its SPEF
set corner $::env(CFR_CORNER)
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
set ::clock_tree_built 1
read_sdc $::env(CFR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CFR_SPEF)

# register clock pins, and every clock pin of the memories: a write clock has no
# clock-to-output arc, so it is no register clock pin
set pins [all_registers -clock clk_core -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
}

set report [open $::env(CFR_REPORT) w]
puts $report "# corner $corner"
puts $report "# sinks [llength $pins]"
foreach pin $pins {
  puts $report "pin [get_full_name $pin] [get_property [$pin instance] ref_name]"
  with_output_to_variable text [list report_arrival $pin]
  puts $report [string trim $text]
}
close $report
