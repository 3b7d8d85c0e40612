# functional change spliced into the routed database: new cones and registers, changed
# registers rewired, dead gates swept, incremental placement and routing
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CFR_DB)
set ::clock_tree_built 1
read_sdc $::env(CFR_SDC)
set_propagated_clock [all_clocks]
source $::env(CFR_ROOT)/flow/rc.tcl
source $::env(CFR_ROOT)/flow/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(CFR_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# fillers make way for the new cells, and come back after routing
remove_fillers
global_route -start_incremental

# start cells, which keep their places and sizes, and start nets
set start_cells [llength [$block getInsts]]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets [lmap net [$block getNets] {$net getName}]

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net == "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_connect {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] != "NULL"} {
      $iterm disconnect
    }
    $iterm connect [eco_find_net $net]
  }
}

proc eco_create {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "eco: no cell $master_name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

# new nets, cone cells and registers
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [eco_create $name $master]
  eco_connect $inst $pins
  lappend new_insts $inst
}
# new registers are the scan twins of the synthesized flops, stitched into the chains below
set new_registers {}
foreach register $eco_new_registers {
  lassign $register name master clock pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "eco: no scan twin for $master of $name"
  }
  set inst [eco_create $name SDFHx${drive}_ASAP7_75t_$flavour]
  eco_connect $inst $pins
  lappend new_insts $inst
  lappend new_registers [list $inst $clock]
}

# input ports keep their buffers: a new load on an input port's net moves to the output of the
# buffer that is that net's one start load, as in the release every input meets a buffer first
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set start_loads {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[dict exists $start_status [[$iterm getInst] getName]]} {
      lappend start_loads $iterm
    } else {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] == 0 || [llength $start_loads] != 1} {
    continue
  }
  set buffer [[lindex $start_loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set buffered NULL
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffered [$iterm getNet]
    }
  }
  if {$buffered == "NULL"} {
    error "eco: the buffer [$buffer getName] of input [$bterm getName] drives no net"
  }
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  puts "eco: [llength $new_loads] new loads of input [$bterm getName] moved behind [$buffer getName]"
}

# changed registers take their new cones; the nets they leave are rerouted
set touched_nets {}
foreach register $eco_changed_registers {
  lassign $register name pins
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "eco: no register $name"
  }
  foreach {pin net} $pins {
    set old [[$inst findITerm $pin] getNet]
    if {$old != "NULL"} {
      lappend touched_nets $old
    }
  }
  eco_connect $inst $pins
}

# dead gates: no load left on any output, swept back through their inputs
proc eco_loaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set candidates $touched_nets
while {[llength $candidates] > 0} {
  set next {}
  foreach net $candidates {
    if {[eco_loaded $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || ![dict exists $start_status [$inst getName]]} {
        continue
      }
      set dead 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL" && [eco_loaded [$output getNet]]} {
          set dead 0
        }
      }
      if {!$dead} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] != "NULL"} {
          lappend next [$input getNet]
          lappend touched_nets [$input getNet]
        }
      }
      lappend removed "[$inst getName] [$master getName]"
      odb::dbInst_destroy $inst
    }
  }
  set candidates [lsort -unique $next]
}
set touched_names {}
foreach net [lsort -unique $touched_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend touched_names [$net getName]
  }
}
puts "eco: [llength $eco_cells] cone cells and [llength $new_registers] registers added,\
  [llength $eco_changed_registers] registers rewired, [llength $removed] dead cells removed"

# new cells start at the mean of what they connect to, then legalized with every start cell held
proc eco_seed {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst != $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}

set unplaced $new_insts
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach inst $unplaced {
    if {![eco_seed $inst]} {
      lappend left $inst
    }
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells connect to nothing placed"
}
foreach inst $new_insts {
  eco_seed $inst
}

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
    if {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement

# the chains as stitched after the tree; a new flop takes its clock leaf and scan enable
# from the nearest chained register of its unit on the same ungated clock
set chain_of [dict create]
set chain_file [open $::env(CFR_CHAIN_FILE_CTS)]
set header [gets $chain_file]
while {[gets $chain_file line] >= 0} {
  lassign $line chain position name clock
  dict lappend chains $chain $name
  dict set chain_of $name $chain
  dict set chain_clock $chain $clock
}
close $chain_file

foreach entry $new_registers {
  lassign $entry inst clock
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach peer [dict get $eco_clock_peers [$inst getName]] {
    set other [$block findInst $peer]
    if {$other == "NULL" || ![dict exists $chain_of [string map {\\ {}} [$other getName]]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "eco: no register of $clock near [$inst getName]"
  }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  lappend touched_names [$leaf getName]
  set enable [[$best findITerm SE] getNet]
  if {$enable == "NULL"} {
    error "eco: [$best getName] has no scan enable"
  }
  [$inst findITerm SE] connect $enable
  lappend touched_names [$enable getName]
  dict set nearest [$inst getName] [string map {\\ {}} [$best getName]]
}

# each new flop joins the chain of its nearest register, right after it, unless that
# register ends its chain; the chain file follows
foreach entry $new_registers {
  set inst [lindex $entry 0]
  set anchor [dict get $nearest [$inst getName]]
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $chain_of $anchor]} {
    error "eco: $anchor, nearest to $name, is on no chain"
  }
  set chain [dict get $chain_of $anchor]
  set members [dict get $chains $chain]
  set position [lsearch -exact $members $anchor]
  if {$position == [llength $members] - 1} {
    set position [expr {$position - 1}]
    set anchor [lindex $members $position]
  }
  set successor [$block findInst [lindex $members [expr {$position + 1}]]]
  set scan_in [$successor findITerm SI]
  set path [$scan_in getNet]
  $successor setDoNotTouch 0
  $scan_in disconnect
  [$inst findITerm SI] connect $path
  $scan_in connect [[$inst findITerm QN] getNet]
  $successor setDoNotTouch 1
  lappend touched_names [$path getName] [[[$inst findITerm QN] getNet] getName]
  dict set chains $chain [linsert $members [expr {$position + 1}] $name]
  dict set chain_of $name $chain
}
set chain_file [open $::env(CFR_ECO_CHAINS) w]
puts $chain_file $header
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $chain_file "$chain $position $name [dict get $chain_clock $chain]"
    incr position
  }
}
close $chain_file

# timing of the new paths; start cells are not touched
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# every repair keeps to the new cells and nets, so that the rest stays as released: the
# placement estimate of an unchanged routed net is no reason to buffer it (in release 1.1
# repair_design buffered seven such nets, one of them a grid memory's write data, whose
# hold slack then fell from 39.5 to 6.9 ps)
set held_nets {}
foreach name $start_nets {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getSigType] == "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# scan shift: the new links between chain neighbours get their hold repair there
set_mode shift
read_sdc $::env(CFR_SHIFT_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose

# wires of every net whose pins changed are rerouted
foreach name [lsort -unique $touched_names] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_activation_drc.rpt -verbose 1
if {[check_antennas] > 0} {
  repair_antennas
  detailed_placement
  detailed_route -output_drc $::env(REPORTS_DIR)/6_activation_drc.rpt -verbose 1
  check_antennas
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
    $inst setDoNotTouch 0
  }
}

# the record: added and removed cells
set added 0
set fill 0
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getType] == "CORE_SPACER"} {
    incr fill
  } else {
    incr added
  }
}
set record [open $::env(CFR_ECO_RECORD) w]
puts $record "start_cells $start_cells"
puts $record "cells_added $added"
puts $record "cells_removed [llength $removed]"
puts $record "fill_cells $fill"
puts $record "nets_touched [llength [lsort -unique $touched_names]]"
foreach entry $removed {
  puts $record "removed $entry"
}
close $record

# the routed result
set spef [file rootname $::env(CFR_ECO_DB)].spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
write_db $::env(CFR_ECO_DB)
