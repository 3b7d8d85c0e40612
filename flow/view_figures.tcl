# the routed block's own figure for every arc that write_timing_model puts in a view, at the
# edges of the undriven SDC: line 'port kind related early|late rise|fall ps'
proc view_figure {figures port kind related bound edge value} {
  puts $figures [format "%s %s %s %s %s %.3f" $port $kind $related $bound $edge $value]
}

# the clock of each port, with the SDC as read
set ports {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name in {clk_core clk_ring}} continue
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay min_max]
    set property startpoint_clock
  } else {
    set paths [find_timing_paths -to $port -path_delay min_max]
    set property endpoint_clock
  }
  set clocks [lsort -unique [lmap path $paths { get_full_name [get_property $path $property] }]]
  if {[llength $clocks] > 1} {
    error "view figures: $port_name is timed against [join $clocks {, }]"
  }
  if {[llength $clocks]} {
    lappend ports [list $port $port_name [get_property $port direction] [lindex $clocks 0]]
  }
}

set figures [open $::env(CFR_FIGURES) w]
puts $figures "# port kind related early_or_late edge figure_ps"

# shortest period, with the SDC's uncertainty and derates as the view keeps them
foreach clock [all_clocks] {
  set port_name [get_full_name $clock]
  set period [expr {[sta::find_clk_min_period $clock 0] * 1e12}]
  foreach edge {rise fall} {
    view_figure $figures $port_name min_period $port_name late $edge $period
  }
}

# inputs: setup and hold against the clock's edge at its port, derated, no uncertainty.
# The view drops the resets' set_max_delay and times their release as recovery, so the
# exception goes here too. A clock gate's enable is an endpoint of the view as well.
set_clock_uncertainty 0 [all_clocks]
unset_path_exceptions -setup -from [get_ports {rst_core_n rst_ring_n}]
set gate_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] ne "ENA"} continue
    set gate_clocks [lmap gate_clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks] {
      get_full_name $gate_clock
    }]
    foreach gate_clock $gate_clocks {
      dict lappend gate_enables $gate_clock $pin
    }
  }
}
foreach item $ports {
  lassign $item port port_name direction clock
  if {$direction ne "input"} continue
  set period [get_property [get_clocks $clock] period]
  set endpoints [concat [all_registers -clock $clock -data_pins] [all_registers -clock $clock -async_pins]]
  if {[dict exists $gate_enables $clock]} {
    lappend endpoints {*}[dict get $gate_enables $clock]
  }
  set_input_delay 0 -clock $clock $port
  foreach edge {rise fall} {
    set late [find_timing_paths -${edge}_from $port -to $endpoints -path_delay max]
    set early [find_timing_paths -${edge}_from $port -to $endpoints -path_delay min]
    if {[llength $late]} {
      view_figure $figures $port_name setup $clock late $edge [expr {$period - [get_property [lindex $late 0] slack]}]
    }
    if {[llength $early]} {
      view_figure $figures $port_name hold $clock early $edge [expr {-[get_property [lindex $early 0] slack]}]
    }
  }
}

# narrowest clock pulses, derated and without reconvergence credit as in the view. The
# pulse-width report gives only the worst check, so one pulse of one clock is timed at a
# time, with every other pulse widened to a microsecond.
set ::sta_crpr_enabled 0
set waveforms {}
foreach clock [all_clocks] {
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set fall [sta::time_sta_ui [lindex [$clock waveform] 1]]
  dict set waveforms [get_full_name $clock] [list [get_property $clock period] $rise $fall]
}
foreach port_name [dict keys $waveforms] {
  lassign [dict get $waveforms $port_name] period rise fall
  foreach edge {rise fall} sense {high low} width [list [expr {$fall - $rise}] [expr {$period - $fall + $rise}]] {
    foreach other [dict keys $waveforms] {
      create_clock -name $other -period 2e6 -waveform {0 1e6} [get_ports $other]
    }
    if {$sense eq "high"} {
      create_clock -name $port_name -period [expr {$width + 1e6}] -waveform [list 0 $width] [get_ports $port_name]
    } else {
      create_clock -name $port_name -period [expr {$width + 1e6}] -waveform {0 1e6} [get_ports $port_name]
    }
    set_propagated_clock [all_clocks]
    with_output_to_variable text {report_check_types -min_pulse_width -verbose}
    if {![regexp "required pulse width \\($sense\\)" $text] || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      error "view figures: no $sense pulse-width check of $port_name"
    }
    view_figure $figures $port_name min_pulse_width $port_name late $edge [expr {$width - $slack}]
  }
}
foreach port_name [dict keys $waveforms] {
  lassign [dict get $waveforms $port_name] period rise fall
  create_clock -name $port_name -period $period -waveform [list $rise $fall] [get_ports $port_name]
}
set_propagated_clock [all_clocks]
set ::sta_crpr_enabled 1

# outputs and input-to-output paths without derates, since the top derates the view's delays
# as it does any cell's
unset_timing_derate
set clock_pins [all_registers -clock_pins]
foreach item $ports {
  lassign $item port port_name direction clock
  if {$direction ne "output"} continue
  set period [get_property [get_clocks $clock] period]
  set_output_delay 0 -clock $clock $port
  foreach edge {rise fall} {
    set late [find_timing_paths -from $clock_pins -${edge}_to $port -path_delay max]
    set early [find_timing_paths -from $clock_pins -${edge}_to $port -path_delay min]
    if {[llength $late]} {
      view_figure $figures $port_name clock_to_output $clock late $edge [expr {$period - [get_property [lindex $late 0] slack]}]
    }
    if {[llength $early]} {
      view_figure $figures $port_name clock_to_output $clock early $edge [get_property [lindex $early 0] slack]
    }
  }
}
foreach item $ports {
  lassign $item input input_name direction input_clock
  if {$direction ne "input"} continue
  set paths [find_timing_paths -from $input -to [all_outputs] -path_delay min_max -group_path_count 1000]
  foreach output [lsort -unique [lmap path $paths { get_full_name [get_property $path endpoint] }]] {
    set clock [lindex [lsearch -inline -index 1 $ports $output] 3]
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $input
    foreach edge {rise fall} {
      set late [find_timing_paths -from $input -${edge}_to $output -path_delay max]
      set early [find_timing_paths -from $input -${edge}_to $output -path_delay min]
      if {[llength $late]} {
        view_figure $figures $output combinational $input_name late $edge [expr {$period - [get_property [lindex $late 0] slack]}]
      }
      if {[llength $early]} {
        view_figure $figures $output combinational $input_name early $edge [get_property [lindex $early 0] slack]
      }
    }
  }
}

# clock insertion: earliest and latest arrival of each edge over the clock's sinks
foreach clock [all_clocks] {
  set port_name [get_full_name $clock]
  set half [expr {[get_property $clock period] / 2.0}]
  set arrivals {rise {} fall {}}
  foreach pin [all_registers -clock $port_name -clock_pins] {
    with_output_to_variable text [list report_arrival $pin]
    foreach {edge mark offset} [list rise {\^} 0 fall v $half] {
      if {![regexp "\\($port_name $mark\\) r (\\S+) f (\\S+)" $text -> rising falling]} continue
      foreach pair [list $rising $falling] {
        if {[regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $pair -> early late]} {
          dict lappend arrivals $edge [list [expr {$early - $offset}] [expr {$late - $offset}]]
        }
      }
    }
  }
  foreach edge {rise fall} {
    set times [dict get $arrivals $edge]
    if {![llength $times]} {
      error "view figures: no $edge arrival of $port_name at its sinks"
    }
    view_figure $figures $port_name clock_tree $port_name early $edge [tcl::mathfunc::min {*}[lmap time $times { lindex $time 0 }]]
    view_figure $figures $port_name clock_tree $port_name late $edge [tcl::mathfunc::max {*}[lmap time $times { lindex $time 1 }]]
  }
}
close $figures
