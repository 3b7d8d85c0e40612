# the clock gates of the routed block at one corner: enable setup and hold, the memories' own
# gates and the memories' inputs, and the paths of the worst enables
set corner $::env(CFR_CORNER)
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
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

set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
set report [open $::env(CFR_REPORT) w]
puts $report "# corner $corner, [llength $enables] gate enables"
foreach check {max min} {
  set worst 1e9
  set worst_pin ""
  foreach pin $enables {
    set slack [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "enable %s worst slack %.1f at %s" [expr {$check eq "max" ? "setup" : "hold"}] $worst $worst_pin]
}

# the memories' own gates, and the memories' inputs behind them
set memory_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *u_sram.*] -filter "lib_pin_name == ENA"]
set memory_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"] {
  if {![get_property $pin is_clock]} { lappend memory_inputs $pin }
}
foreach {kind pins} [list "memory gate enable" $memory_enables "memory input" $memory_inputs] {
  foreach check {max min} {
    set worst 1e9
    set worst_pin ""
    foreach pin $pins {
      set slack [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
      if {$slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    puts $report [format "%s %s worst slack %.1f at %s (%d pins)" $kind [expr {$check eq "max" ? "setup" : "hold"}] \
      $worst $worst_pin [llength $pins]]
  }
}
close $report
report_checks -path_delay max -through [lindex [lsort $enables] 0] -format full_clock_expanded -digits 1 >> $::env(CFR_REPORT)
foreach check {max min} {
  report_checks -path_delay $check -to $enables -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $::env(CFR_REPORT)
}
