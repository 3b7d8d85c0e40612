# memories leave the tree while it is built; a memory behind its own clock gate stays on the
# gate, and the gate's clock pin leaves the tree instead
set block [ord::get_db_block]
set ::cfr_memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set clock [$gate findITerm CLK]
      lappend ::cfr_memory_clocks [list [$gate getName] CLK [[$clock getNet] getName] [$inst getName] $pin]
      $clock disconnect
    } else {
      lappend ::cfr_memory_clocks [list [$inst getName] $pin [$net getName] [$inst getName] $pin]
      $iterm disconnect
    }
  }
}
puts "memory clock pins taken off the tree: [llength $::cfr_memory_clocks]"

# root of clk_core at the centroid of its registers, fed from the port over the trunk
set sum_x 0
set sum_y 0
set sinks [all_registers -clock clk_core -clock_pins]
foreach pin $sinks {
  lassign [[$block findInst [get_full_name [$pin instance]]] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set centroid [list [expr {$sum_x / [llength $sinks] / double($dbu)}] [expr {$sum_y / [llength $sinks] / double($dbu)}]]
insert_buffer -net clk_core -buffer_cell BUFx24_ASAP7_75t_L -location $centroid -buffer_name clk_core_root -net_name clk_core_root
puts "clk_core root at $centroid, centroid of [llength $sinks] registers"
