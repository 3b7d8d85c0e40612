# a gate that drives one member of a group alone, or that one member alone drives, joins the group
proc single_partner {net} {
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength [$net getBTerms]] || [llength $drivers] != 1 || [llength $loads] != 1} {
    return {}
  }
  list [lindex $drivers 0] [lindex $loads 0]
}

proc join_gates {group} {
  set joined {}
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pair [single_partner $net]
      if {$pair eq ""} continue
      set partner [lindex $pair [expr {[$iterm isOutputSignal] ? 1 : 0}]]
      if {[$partner getGroup] eq "NULL" && ![[$partner getMaster] isBlock] && ![[$partner getMaster] isSequential]} {
        dict set joined [$partner getName] $partner
      }
    }
  }
  dict for {name partner} $joined {
    $group addInst $partner
  }
  dict size $joined
}
