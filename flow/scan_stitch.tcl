# scan chains by location
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc scan_flops {names} {
  set block [ord::get_db_block]
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc register_names {clock} {
  lmap cell [all_registers -clock $clock -cells] { get_full_name $cell }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine over bands of about 10 um, from the south edge up
proc serpentine {flops} {
  set band [expr {round(10.0 * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# registers that capture from the other clock: no chain may end on one
proc crossing_captures {from_clock to_names} {
  set launch [lmap cell [all_registers -clock $from_clock -cells] { get_full_name $cell }]
  set pins {}
  foreach name $launch {
    foreach pin [get_pins -quiet $name/QN] { lappend pins $pin }
  }
  set captured {}
  if {[llength $pins]} {
    foreach pin [get_fanout -from $pins -endpoints_only -flat] {
      dict set captured [get_full_name [$pin instance]] 1
    }
  }
  lmap name $to_names { expr {[dict exists $captured $name] ? $name : [continue]} }
}

set ring_names [register_names clk_ring]
set core_names [register_names clk_core]
set ring_flops [scan_flops $ring_names]
set core_flops [scan_flops $core_names]
set avoid {}
foreach name [concat [crossing_captures clk_core $ring_names] [crossing_captures clk_ring $core_names]] {
  dict set avoid $name 1
}

# chain 0 holds the clk_ring flops, chains 1 to 7 the clk_core flops in strips of equal count
set keyed {}
foreach flop $core_flops {
  lappend keyed [list [lindex [centre $flop] 0] $flop]
}
set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
set chains [list [serpentine $ring_flops]]
set total [llength $sorted]
for {set chain 1} {$chain <= 7} {incr chain} {
  set first [expr {($chain - 1) * $total / 7}]
  set last [expr {$chain * $total / 7 - 1}]
  lappend chains [serpentine [lrange $sorted $first $last]]
}

# a chain that would end on a crossing capture ends on the nearest flop before it instead
set ordered {}
foreach flops $chains {
  set end [expr {[llength $flops] - 1}]
  while {$end > 0 && [dict exists $avoid [[lindex $flops $end] getName]]} {
    incr end -1
  }
  lappend ordered [concat [lrange $flops 0 $end-1] [lrange $flops $end+1 end] [list [lindex $flops $end]]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

# the tie that holds a scan output low gives way to the end of its chain
proc drive_output {name net} {
  set block [ord::get_db_block]
  set target [port_net $name]
  while 1 {
    set driver ""
    foreach iterm [$target getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set input [$inst findITerm A]
      set target [$input getNet]
      continue
    }
    if {![string match TIE* $master]} {
      error "$name is driven by [$inst getName] ($master), not by a tie"
    }
    $driver disconnect
    if {[llength [$target getITerms]] == 0 && [llength [$target getBTerms]] == 0} {
      odb::dbNet_destroy $target
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
    break
  }
  # the first buffer in front of the port, or the port itself, now takes the chain's end
  set port [port_net $name]
  set load ""
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} { set load $iterm }
  }
  if {$load eq ""} {
    # no brackets in the new name: the parasitics' reader cannot match them to the netlist
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[string map {[ _ ] {}} $name]_chain_buffer"]
    [$buffer findITerm Y] connect $port
    set location [[[$block findBTerm $name] getBBox] xMin]
    $buffer setLocation $location [[[$block findBTerm $name] getBBox] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    return
  }
  set buffer [$load getInst]
  while 1 {
    set input [$buffer findITerm A]
    set upstream [$input getNet]
    if {$upstream eq "NULL"} break
    set next ""
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal]} { set next [$iterm getInst] }
    }
    if {$next eq "" || ![string match BUF* [[$next getMaster] getName]]} break
    set buffer $next
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
}

set chain_file [open $::env(CFR_CHAIN_FILE) w]
puts $chain_file "# chain position instance clock; each SDFH shifts QN into the next SI, so every stage inverts"
set index 0
foreach flops $ordered {
  set previous [port_net "scan_in\[$index\]"]
  set clock [expr {$index == 0 ? "clk_ring" : "clk_core"}]
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
    puts $chain_file "$index $position [string map {\\ {}} [$flop getName]] $clock"
    incr position
  }
  drive_output "scan_out\[$index\]" $previous
  puts "scan chain $index: [llength $flops] flops"
  incr index
}
close $chain_file

source $::env(CFR_ROOT)/flow/scan_enable.tcl
