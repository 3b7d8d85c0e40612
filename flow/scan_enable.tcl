# scan enable tree
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# the buffers and inverter pairs that placement put behind the port give way to a tree by location
set root [[$block findBTerm scan_en] getNet]
set nets [list [list $root 0]]
set old {}
set loads {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  lassign [lindex $nets $index] net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *BUF* $master] || [string match *INV* $master]} {
      lappend old $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV* $master]}]]
    } elseif {$inverted} {
      error "[$inst getName] ($master) reads scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
}
set nets [lmap item $nets { lindex $item 0 }]
foreach inst $old {
  odb::dbInst_destroy $inst
}
foreach net [lrange $nets 1 end] {
  odb::dbNet_destroy $net
}
foreach iterm $loads {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $root
}

set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]

proc cluster {items size} {
  # items: {x y object}; buckets of a square grid of the given side, in dbu
  set buckets {}
  foreach item $items {
    lassign $item x y
    dict lappend buckets [list [expr {$x / $size}] [expr {$y / $size}]] $item
  }
  dict values $buckets
}

proc drive {block master name items source} {
  set net [odb::dbNet_create $block $name]
  set sum_x 0
  set sum_y 0
  foreach item $items {
    lassign $item x y object
    $object disconnect
    $object connect $net
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set x [expr {$sum_x / [llength $items]}]
  set y [expr {$sum_y / [llength $items]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  list $x $y [$buffer findITerm A]
}

set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [$box xMin] [$box yMin] $iterm]
  }
}

# leaves of at most 32 scan enables within 20 um, trunks of at most 16 leaves within 80 um
set leaves {}
set index 0
foreach bucket [cluster $sinks [expr {20 * $dbu}]] {
  for {set first 0} {$first < [llength $bucket]} {incr first 32} {
    lappend leaves [drive $block $leaf_master "scan_en_leaf_$index" [lrange $bucket $first [expr {$first + 31}]] $root]
    incr index
  }
}
set index 0
foreach bucket [cluster $leaves [expr {80 * $dbu}]] {
  for {set first 0} {$first < [llength $bucket]} {incr first 16} {
    drive $block $trunk_master "scan_en_trunk_$index" [lrange $bucket $first [expr {$first + 15}]] $root
    incr index
  }
}
puts "scan enable tree: [llength $sinks] pins, [llength $leaves] leaves, $index trunks"
