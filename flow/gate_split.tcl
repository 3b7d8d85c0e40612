# clock gates from register enables: one gate for each placed group of its registers
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set ::gate_spread [expr {$::env(CFR_GATE_SPREAD) * $dbu}]
set ::gate_least_bits $::env(CFR_GATE_LEAST_BITS)

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spread {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# Halves a group along its wider side by two-means, seeded at its two ends, until each part
# is compact; a part under the least bits stays with its neighbour.
proc split_group {items} {
  if {[spread $items] <= $::gate_spread || [llength $items] < 2 * $::gate_least_bits} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
  for {set round 0} {$round < 12} {incr round} {
    set parts {{} {}}
    foreach item $sorted {
      lassign $item - x y
      set distances [lmap centre $centres { expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])} }]
      set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset parts $side [concat [lindex $parts $side] [list $item]]
    }
    if {[llength [lindex $parts 0]] == 0 || [llength [lindex $parts 1]] == 0} {
      return [list $items]
    }
    set centres [lmap part $parts { centroid $part }]
  }
  if {[llength [lindex $parts 0]] < $::gate_least_bits || [llength [lindex $parts 1]] < $::gate_least_bits} {
    return [list $items]
  }
  concat [split_group [lindex $parts 0]] [split_group [lindex $parts 1]]
}

set gates 0
set split 0
set added 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match {clockgate$*} [$inst getName]]} continue
  incr gates
  set output [[$inst findITerm GCLK] getNet]
  set items {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend items [list $iterm {*}[pin_point $iterm]]
  }
  if {![llength $items]} {
    error "clock gate [$inst getName] drives nothing"
  }
  set groups [split_group $items]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$index"]
      set net [odb::dbNet_create $block "[$output getName]_$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr added
    }
    lassign [centroid $group] x y
    $gate setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $gate setPlacementStatus PLACED
    incr index
  }
  if {$index > 1} {
    incr split
  }
}
puts "clock gates from enables: $gates, $split split by place into $added more, each beside its registers"
