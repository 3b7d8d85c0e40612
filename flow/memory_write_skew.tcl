# Registers that write a memory, clocked later than the memory.
#
# A memory asks for 50 ps of hold, while its write registers stand beside its pins and reach
# them through one inverter, about 50 ps at FF from their clock. Its own clock passes a long
# wire from the top of the tree and its own gate, so even after the leaf moves above it arrives
# only 10 to 30 ps before the registers' clock, and at global routing every bit of a wide bus
# under the repair's margin takes a buffer. Here each clock gate whose registers drive a memory
# input still under the hold target gets delay cells between its output and its branch, one at
# a time, while the branch's registers keep the setup floor on their inputs and on the paths
# they launch, and their clock stays under the arrival cap at SS.

set ::write_master [[ord::get_db] findMaster $::env(CFR_WRITE_DELAY_CELL)]
if {$::write_master eq "NULL"} { error "no cell $::env(CFR_WRITE_DELAY_CELL)" }
set arrival_cap $::env(CFR_WRITE_ARRIVAL_CAP)
set write_steps $::env(CFR_WRITE_DELAY_STEPS)

proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} { return $cell }
    if {![tree_cell $cell] || [inverting $cell]} { return "" }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc branch_registers {gate} {
  set registers {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# worst setup slack on the branch registers' inputs and on the paths they launch, and their
# latest clock arrival
proc branch_figures {registers} {
  set setup 1e9
  set arrival -1e9
  foreach inst $registers {
    set name [$inst getName]
    set arrival [expr {max($arrival, [get_property [get_pins $name/CLK] arrival_max_rise])}]
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "INF"} { set setup [expr {min($setup, $slack)}] }
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF"} { set setup [expr {min($setup, $slack)}] }
    }
  }
  list $setup $arrival
}

proc pins_hold {pins} {
  set hold 1e9
  foreach pin $pins { set hold [expr {min($hold, [get_property [get_pins $pin] slack_min])}] }
  return $hold
}

# the gates whose registers drive a memory input under the target, with those inputs
set branches [dict create]
foreach record $::cfr_memory_inputs {
  lassign $record - memory_name
  foreach pin [get_pins -of_objects [get_cells $memory_name] -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    if {[get_property $pin slack_min] >= $hold_target} continue
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[catch {get_property $start instance} start_inst] || $start_inst eq ""} continue
      set inst [$block findInst [get_full_name $start_inst]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      set gate [clock_gate_of $inst]
      if {$gate eq ""} continue
      dict lappend branches [$gate getName] [get_full_name $pin]
    }
  }
}

# one delay cell a step on every branch still under the target; a step that breaks a limit or
# gains nothing is taken back on that branch, which then stops
proc add_delay {gate index} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set cell [odb::dbInst_create $block $::write_master "memory_write_delay_$index"]
  set net [odb::dbNet_create $block "memory_write_clock_$index"]
  $net setSigType CLOCK
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect $output
  [$cell findITerm Y] connect $net
  $cell setLocation {*}[$gate getLocation]
  $cell setPlacementStatus PLACED
  list $cell $net $loads
}

proc remove_delay {gate step} {
  lassign $step cell net loads
  set output [[$gate findITerm GCLK] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

set state [dict create]
dict for {gate_name pins} $branches {
  set pins [lsort -unique $pins]
  set gate [$block findInst $gate_name]
  set registers [branch_registers $gate]
  lassign [branch_figures $registers] setup arrival
  dict set state $gate_name [dict create gate $gate pins $pins registers $registers \
    hold [pins_hold $pins] setup $setup arrival $arrival cells 0 open 1]
}
set write_index 0
for {set step 0} {$step < $write_steps} {incr step} {
  set added [dict create]
  dict for {gate_name branch} $state {
    if {![dict get $branch open] || [dict get $branch hold] >= $hold_target} continue
    dict set added $gate_name [add_delay [dict get $branch gate] $write_index]
    incr write_index
  }
  if {![dict size $added]} break
  estimate_parasitics -placement
  set undone 0
  dict for {gate_name cell} $added {
    set branch [dict get $state $gate_name]
    lassign [branch_figures [dict get $branch registers]] setup arrival
    set hold [pins_hold [dict get $branch pins]]
    if {$setup < $setup_floor || $arrival > $arrival_cap || $hold <= [dict get $branch hold]} {
      remove_delay [dict get $branch gate] $cell
      dict set state $gate_name open 0
      incr undone
    } else {
      dict set state $gate_name hold $hold
      dict set state $gate_name setup $setup
      dict set state $gate_name arrival $arrival
      dict set state $gate_name cells [expr {[dict get $branch cells] + 1}]
    }
  }
  if {$undone} { estimate_parasitics -placement }
}
set delayed 0
dict for {gate_name branch} $state {
  incr delayed [dict get $branch cells]
  puts [format "memory write gate %s: %d registers, %d memory inputs, %d delay cells, input hold %.1f, setup %.1f, arrival %.1f ps" \
    $gate_name [llength [dict get $branch registers]] [llength [dict get $branch pins]] [dict get $branch cells] \
    [dict get $branch hold] [dict get $branch setup] [dict get $branch arrival]]
}
puts "memory write delay cells: $delayed on [dict size $state] gates"
