# clock arrival at every clk_core sink of the routed block, slow corner, from its SPEF
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CFR_DB)
set ::clock_tree_built 1
read_sdc $::env(CFR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CFR_SPEF)

set report [open $::env(CFR_REPORT) w]
set pins [all_registers -clock clk_core -clock_pins]
puts $report "# sinks [llength $pins]"
foreach pin $pins {
  puts $report "pin [get_full_name $pin] [get_property [$pin instance] ref_name]"
  with_output_to_variable text [list report_arrival $pin]
  puts $report [string trim $text]
}
close $report
