# Scan chains ordered again once the tree stands. A shift step from a flop clocked before
# the one that captures it needs hold buffers, so each chain keeps its flops, its first and
# its last, and visits the flops of one clock net together, the latest clock first.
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
  set keyed {}
  dict for {net members} $groups {
    lappend keyed [list [clock_arrival [lindex $members 0]] $members]
  }
  set ordered [list $first]
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    lappend ordered {*}[serpentine_group [lindex $item 1]]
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
