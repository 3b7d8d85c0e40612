# hold buffers of a saved stage and the endpoints they serve, with the clocks of the
# scan steps
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CFR_DB)
set ::clock_tree_built 1
read_sdc $::env(CFR_SDC)
set_propagated_clock [all_clocks]
source $::env(CFR_ROOT)/flow/rc.tcl
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# parasitics as the stage had them
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $::env(CFR_HOLD_REPORT)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc through_cell {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# the cell that drives a net, seen through buffers and inverters
proc source_of {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {none {}} }
    set inst [$driver getInst]
    if {![through_cell $inst]} { return [list cell [$inst getName]] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return {none {}} }
  }
}

# gates on the clock path of a pin, nearest first
proc clock_gates {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  set gates {}
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  return $gates
}

# cells of the tree from the root down to a clock pin
proc tree_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set path [linsert $path 0 [$inst getName]/GCLK]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set path [linsert $path 0 [$inst getName]/Y]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $path
}

# clock delay at FF below the last cell that two clock pins share: early on the launch side,
# late on the capture side, which is what the derates act on
proc below_split {launch capture} {
  set launch_path [tree_path $launch]
  set capture_path [tree_path $capture]
  set depth 0
  while {$depth < [llength $launch_path] && $depth < [llength $capture_path] \
      && [lindex $launch_path $depth] eq [lindex $capture_path $depth]} {
    incr depth
  }
  if {$depth == 0} { return nan/nan }
  set split [split [arrival [lindex $launch_path $depth-1] fast] /]
  set launch_arrival [split [arrival [[$launch getInst] getName]/[[$launch getMTerm] getName] fast] /]
  set capture_arrival [split [arrival [[$capture getInst] getName]/[[$capture getMTerm] getName] fast] /]
  if {"nan" in [concat $split $launch_arrival $capture_arrival]} { return nan/nan }
  format %.1f/%.1f [expr {[lindex $launch_arrival 0] - [lindex $split 0]}] [expr {[lindex $capture_arrival 1] - [lindex $split 1]}]
}

# early and late arrival of the rising clock edge at a clock pin, at one corner
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 1 [get_pins $pin]]
  if {![regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text - early late]} { return nan/nan }
  return $early/$late
}

proc endpoint_class {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [expr {[string match scan_out* $name] ? "scan" : "functional"}]
  }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL"} { return unknown }
  set master [$inst getMaster]
  if {[$master isBlock]} { return memory }
  set port [get_property $pin lib_pin_name]
  if {$port eq "SI" && [string match SDFH* [$master getName]]} { return scan }
  return functional
}

set report [open $::env(CFR_HOLD_REPORT) w]
puts $report "# buffer master class endpoints launch launch_slow launch_fast capture_slow capture_fast launch_gates capture_gates distance_um below_split_fast"
set count 0
foreach inst [lsort -dictionary -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr count
  set name [$inst getName]
  set output [$inst findITerm Y]
  set endpoints {}
  if {[$output getNet] ne "NULL"} {
    set endpoints [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]
  }
  set classes [lsort -unique [lmap pin $endpoints { endpoint_class $pin }]]
  if {[llength $classes] == 0} {
    set class unknown
  } elseif {[llength $classes] == 1} {
    set class [lindex $classes 0]
  } else {
    # shared by several classes: the endpoint with the least hold slack names it
    set worst ""
    foreach pin $endpoints {
      set slack [get_property $pin slack_min]
      if {$worst eq "" || $slack < $worst_slack} {
        set worst $pin
        set worst_slack $slack
      }
    }
    set class mixed:[endpoint_class $worst]:[join $classes +]
  }
  set names [lmap pin $endpoints { string map {\\ {} " " _} [get_full_name $pin] }]

  set launch -
  set launch_slow nan/nan
  set launch_fast nan/nan
  set capture_slow nan/nan
  set capture_fast nan/nan
  set launch_gates -
  set capture_gates -
  set distance nan
  set below nan/nan
  if {$class eq "scan" && [llength $endpoints] == 1 && ![get_property [lindex $endpoints 0] is_port]} {
    set capture [$block findInst [get_full_name [[lindex $endpoints 0] instance]]]
    lassign [source_of [[$inst findITerm A] getNet]] kind source
    set launch [string map {\\ {}} $source]
    set capture_slow [arrival [$capture getName]/CLK slow]
    set capture_fast [arrival [$capture getName]/CLK fast]
    set capture_gates [join [clock_gates [$capture findITerm CLK]] ,]
    if {$kind eq "cell"} {
      set flop [$block findInst $source]
      if {[string match SDFH* [[$flop getMaster] getName]]} {
        set launch_slow [arrival $source/CLK slow]
        set launch_fast [arrival $source/CLK fast]
        set launch_gates [join [clock_gates [$flop findITerm CLK]] ,]
        lassign [$flop getLocation] x0 y0
        lassign [$capture getLocation] x1 y1
        set distance [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
        set below [below_split [$flop findITerm CLK] [$capture findITerm CLK]]
      }
    }
    if {$launch_gates eq ""} { set launch_gates none }
    if {$capture_gates eq ""} { set capture_gates none }
  }
  puts $report [join [list $name [[$inst getMaster] getName] $class [join $names ,] $launch \
    $launch_slow $launch_fast $capture_slow $capture_fast $launch_gates $capture_gates $distance $below] "\t"]
}
close $report
puts "hold buffers: $count"

# every shift step of the chains, for the spread of clock arrival along them
if {[info exists ::env(CFR_HOLD_PAIRS)]} {
  set arrivals {}
  proc flop_clock {name} {
    global arrivals
    if {![dict exists $arrivals $name]} {
      set inst [[ord::get_db_block] findInst $name]
      dict set arrivals $name [list [arrival $name/CLK slow] [arrival $name/CLK fast] \
        [lindex [concat [clock_gates [$inst findITerm CLK]] none] 0]]
    }
    dict get $arrivals $name
  }
  set flops_by_name {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops_by_name [string map {\\ {}} [$inst getName]] $inst
    }
  }
  set file [open $::env(CFR_CHAIN_FILE_CTS)]
  set pairs [open $::env(CFR_HOLD_PAIRS) w]
  puts $pairs "# chain position launch capture launch_slow launch_fast capture_slow capture_fast launch_gate capture_gate distance_um si_hold_slack below_split_fast"
  set previous ""
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line chain position name
    if {![dict exists $flops_by_name $name]} { error "scan flop $name not found" }
    set inst [dict get $flops_by_name $name]
    if {$position > 0} {
      lassign [flop_clock [$previous getName]] launch_slow launch_fast launch_gate
      lassign [flop_clock [$inst getName]] capture_slow capture_fast capture_gate
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set distance [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
      set slack [format %.1f [get_property [get_pins [$inst getName]/SI] slack_min]]
      set below [below_split [$previous findITerm CLK] [$inst findITerm CLK]]
      puts $pairs [join [list $chain $position [string map {\\ {}} [$previous getName]] $name $launch_slow $launch_fast \
        $capture_slow $capture_fast $launch_gate $capture_gate $distance $slack $below] "\t"]
    }
    set previous $inst
  }
  close $file
  close $pairs
}
