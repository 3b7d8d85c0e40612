# Scan chains ordered again once the tree stands. Each chain keeps its flops, its first and
# its last, and visits the flops of one clock net together. A step between two clock nets is
# derated on both clock paths below the cell where they part, which can cost a hold buffer
# even at no skew, so the nets are visited in the order of the tree: the nets under one cell
# follow each other, and siblings go from the latest clock to the earliest.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

set flops_by_name {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops_by_name [string map {\\ {}} [$inst getName]] $inst
  }
}

# chains as stitched after placement
set chains {}
set clocks {}
set file [open $::env(CFR_CHAIN_FILE)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line chain position name clock
  if {![dict exists $flops_by_name $name]} { error "scan flop $name of chain $chain not found" }
  dict lappend chains $chain [dict get $flops_by_name $name]
  dict set clocks $chain $clock
}
close $file

proc clock_arrival {flop} {
  get_property [get_pins [$flop getName]/CLK] arrival_max_rise
}

# cells of the tree from the root down to the driver of a clock net
proc scan_clock_path {net} {
  set path {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    set path [linsert $path 0 [$inst getName]]
  }
  return $path
}

# the latest clock of the nets at or below each cell of the tree
proc subtree_arrivals {groups} {
  set latest {}
  dict for {net record} $groups {
    lassign $record path arrival
    for {set depth 1} {$depth <= [llength $path]} {incr depth} {
      set key [lrange $path 0 $depth-1]
      if {![dict exists $latest $key] || [dict get $latest $key] < $arrival} {
        dict set latest $key $arrival
      }
    }
  }
  return $latest
}

# order of two clock nets: where their paths part, the later subtree goes first
proc scan_tree_order {a b} {
  lassign [dict get $::scan_group_records $a] path_a arrival_a
  lassign [dict get $::scan_group_records $b] path_b arrival_b
  set depth 0
  while {$depth < [llength $path_a] && $depth < [llength $path_b] && [lindex $path_a $depth] eq [lindex $path_b $depth]} {
    incr depth
  }
  set key_a [expr {$depth < [llength $path_a] ? [dict get $::scan_group_latest [lrange $path_a 0 $depth]] : $arrival_a}]
  set key_b [expr {$depth < [llength $path_b] ? [dict get $::scan_group_latest [lrange $path_b 0 $depth]] : $arrival_b}]
  if {$key_a > $key_b} { return -1 }
  if {$key_a < $key_b} { return 1 }
  string compare [lrange $path_a 0 $depth] [lrange $path_b 0 $depth]
}

# serpentine over bands of about 10 um within one clock net
proc serpentine_group {flops} {
  set band [expr {round(10.0 * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set chain_file [open $::env(CFR_CHAIN_FILE_CTS) w]
puts $chain_file "# chain position instance clock; each SDFH shifts QN into the next SI, so every stage inverts"
set freed {}
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set first [lindex $flops 0]
  set last [lindex $flops end]

  set groups {}
  foreach flop [lrange $flops 1 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ::scan_group_records {}
  dict for {net members} $groups {
    set clock_pin [[lindex $members 0] findITerm CLK]
    dict set ::scan_group_records $net [list [scan_clock_path [$clock_pin getNet]] [clock_arrival [lindex $members 0]]]
  }
  set ::scan_group_latest [subtree_arrivals $::scan_group_records]
  set ordered [list $first]
  foreach net [lsort -command scan_tree_order [dict keys $groups]] {
    lappend ordered {*}[serpentine_group [dict get $groups $net]]
  }
  lappend ordered $last

  set previous [[$first findITerm QN] getNet]
  foreach flop [lrange $ordered 1 end] {
    set input [$flop findITerm SI]
    set old [$input getNet]
    if {$old ne $previous} {
      $input disconnect
      $input connect $previous
      if {$old ne "NULL"} { lappend freed [$old getName] }
    }
    set previous [[$flop findITerm QN] getNet]
  }

  set position 0
  foreach flop $ordered {
    puts $chain_file "$chain $position [string map {\\ {}} [$flop getName]] [dict get $clocks $chain]"
    incr position
  }
  puts "scan chain $chain: [llength $ordered] flops in [dict size $groups] clock groups"
}
close $chain_file

# buffers and inverters that drove only a moved scan input go
set removed 0
while {[llength $freed]} {
  set freed [lassign $freed name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} continue
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$upstream ne "NULL"} { lappend freed [$upstream getName] }
}
puts "scan reorder: $removed cells removed"
