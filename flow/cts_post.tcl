set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc inverting {inst} {
  regexp {INV} [[$inst getMaster] getName]
}

# leaf cells of the tree below a net, each with an even count of inversions from it
proc tree_leaves {net} {
  set leaves {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![tree_cell $inst]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set next [expr {$parity ^ [inverting $inst]}]
      set sinks 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![tree_cell [$load getInst]]} { incr sinks }
      }
      if {$sinks && !$next} { lappend leaves $inst }
      lappend queue [list $output $next]
    }
  }
  return $leaves
}

# each memory clock pin, or the clock pin of the memory's own gate, gets a leaf cell of its own,
# fed beside the nearest leaf of its clock
set leaf_master [[ord::get_db] findMaster $::env(CFR_MEMORY_LEAF_CELL)]
if {$leaf_master eq "NULL"} { error "no cell $::env(CFR_MEMORY_LEAF_CELL)" }
set gate_master [[ord::get_db] findMaster $::env(CFR_MEMORY_GATE_CELL)]
if {$gate_master eq "NULL"} { error "no cell $::env(CFR_MEMORY_GATE_CELL)" }
set clearance [expr {round(($::env(CFR_MACRO_HALO) + 1) * $dbu)}]

# a point just outside the halo level with a memory pin, on the nearer side
proc beside_pin {memory pin_x pin_y clearance} {
  set box [$memory getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    return [list [expr {[$box xMin] - $clearance}] [expr {round($pin_y)}]]
  }
  list [expr {[$box xMax] + $clearance}] [expr {round($pin_y)}]
}

set index 0
set ::cfr_memory_inputs {}
foreach record $::cfr_memory_clocks {
  lassign $record name pin net_name memory_name memory_pin
  set sink [$block findInst $name]
  set iterm [$sink findITerm $pin]
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    if {[string match memory_clock_leaf_* [$leaf getName]]} continue
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    # a clock too small for a tree: the memory goes on the net itself
    $iterm connect $root
    puts "memory clock $name/$pin on $net_name"
    continue
  }
  # The leaf drives the long wire to the memory, so it is a strong one. A memory's clock pin
  # loads 25 fF, which an ICGx2 drives in about 100 ps at SS, so a memory's own gate is swapped
  # for a strong one and placed beside the memory's clock pin.
  set source [[$best findITerm A] getNet]
  set cell [odb::dbInst_create $block $leaf_master "memory_clock_leaf_$index"]
  set net [odb::dbNet_create $block "memory_clock_$index"]
  $net setSigType CLOCK
  [$cell findITerm A] connect $source
  [$cell findITerm Y] connect $net
  $iterm connect $net
  if {$name eq $memory_name} {
    $cell setLocation {*}[beside_pin $sink $pin_x $pin_y $clearance]
  } else {
    set memory [$block findInst $memory_name]
    lassign [[$memory findITerm $memory_pin] getAvgXY] - memory_x memory_y
    $sink swapMaster $gate_master
    $sink setLocation {*}[beside_pin $memory $memory_x $memory_y $clearance]
    $cell setLocation {*}[$best getLocation]
  }
  $cell setPlacementStatus PLACED
  lappend ::cfr_memory_inputs [list memory_clock_leaf_$index $memory_name $memory_pin \
    [expr {$name eq $memory_name ? "" : $name}]]
  puts "memory clock $name/$pin beside [$best getName] ([[$best getMaster] getName], [expr {$best_distance / $dbu}] um away)"
  incr index
}
detailed_placement

# timing with the built tree: port budgets move to the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(CFR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A memory asks for 50 ps of hold, so clocked with the registers that feed it, each of its
# inputs needs hold buffers. Its leaf moves up the tree one level at a time, while the memory's
# inputs have less hold slack than the target and its pins and its gate's enable keep the setup
# margin. A move is taken back where the registers that take the memory's read data would fall
# under the target, since they would then need the buffers instead. The target stands above
# the repair's margin because the slack shrinks once the wires are routed, and every bit of a
# wide bus left under the margin takes a buffer. The leaf goes beside the cell that it now sits
# beside on the upper net, so that the net above gains a short stub only and the leaf drives
# the long wire.
proc memory_slacks {memory gate} {
  set hold 1e9
  set setup 1e9
  foreach pin [get_pins -of_objects [get_cells [$memory getName]]] {
    if {[get_property $pin is_clock]} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  if {$gate ne ""} {
    set setup [expr {min($setup, [get_property [get_pins $gate/ENA] slack_max])}]
  }
  set read_hold 1e9
  set outputs [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == output"]
  if {[llength $outputs]} {
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      set read_hold [expr {min($read_hold, [get_property $pin slack_min])}]
    }
  }
  return [list $hold $setup $read_hold]
}

set setup_floor $::env(CFR_MEMORY_SETUP_FLOOR)
set hold_target $::env(CFR_MEMORY_HOLD_TARGET)
foreach record $::cfr_memory_inputs {
  lassign $record name memory_name memory_pin gate
  set leaf [$block findInst $name]
  set input [$leaf findITerm A]
  set memory [$block findInst $memory_name]
  set clock_pin [get_pins $memory_name/$memory_pin]
  lassign [memory_slacks $memory $gate] hold setup read_hold
  set start_arrival [get_property $clock_pin arrival_max_rise]
  set levels 0
  while {$hold < $hold_target} {
    set source [$input getNet]
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![tree_cell [$driver getInst]] || [inverting [$driver getInst]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
    set location [$leaf getLocation]
    $input disconnect
    $input connect $upper
    $leaf setLocation {*}[[$driver getInst] getLocation]
    estimate_parasitics -placement
    lassign [memory_slacks $memory $gate] next_hold next_setup next_read_hold
    if {$next_setup < $setup_floor || ($next_read_hold < $hold_target && $next_read_hold < $read_hold)} {
      $input disconnect
      $input connect $source
      $leaf setLocation {*}$location
      estimate_parasitics -placement
      break
    }
    set hold $next_hold
    set setup $next_setup
    set read_hold $next_read_hold
    incr levels
  }
  puts [format "memory clock %s/%s: %d levels up, arrival %.1f to %.1f ps, hold slack %.1f, setup slack %.1f, read hold slack %.1f" \
    $memory_name $memory_pin $levels $start_arrival [get_property $clock_pin arrival_max_rise] $hold $setup $read_hold]
}

source $::env(CFR_ROOT)/flow/memory_write_skew.tcl
source $::env(CFR_ROOT)/flow/scan_reorder.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# trunk: the clock nets that drive only the tree's own cells, wide and spaced
create_ndr -name clock_trunk -width *2 -spacing *2
set queue [lmap port {clk_core clk_ring} { [$block findBTerm $port] getNet }]
set trunk 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm GCLK] getNet]
      incr sinks
    } else {
      incr sinks
    }
  }
  if {$sinks == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
# and the leaf wires of the memories named in CFR_MEMORY_WIDE_LEAF, which run from the top of
# the tree to the memory's gate: the wide wire brings the memory's clock earlier, for the hold
# of its inputs, and so also its read data, which the IFFT memories' read registers can't take
foreach record $::cfr_memory_inputs {
  if {![string match $::env(CFR_MEMORY_WIDE_LEAF) [lindex $record 1]]} continue
  set net [[[$block findInst [lindex $record 0]] findITerm Y] getNet]
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk
}
puts "clock trunk nets: $trunk"
