# after the first global placement: gates beside their registers, chains, spare cells
source $::env(CFR_ROOT)/flow/gate_split.tcl
source $::env(CFR_ROOT)/flow/scan_stitch.tcl
source $::env(CFR_ROOT)/flow/spare_cells.tcl


# Clock gates and scan enable buffers that serve only the word registers of one pair join their
# group, so that the detailed placer, which keeps every other cell out of the group's region,
# puts them beside their registers.
foreach region [[ord::get_db_block] getRegions] {
  if {![string match words_* [$region getName]]} continue
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set loads 0
    set inside 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getIoType] ne "OUTPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst} continue
        incr loads
        if {[[$load getInst] getGroup] ne $group} {
          set inside 0
        }
      }
    }
    if {$loads > 0 && $inside} {
      $group addInst $inst
      incr joined
    }
  }
  puts "[$region getName]: $joined gates and buffers joined"
}
