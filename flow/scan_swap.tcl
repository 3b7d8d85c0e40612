# each DFFHQN becomes the SDFH of its drive and flavour; the reset synchronizers
# (DFFASRHQN) have no scan twin and stay as they are
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} continue
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan eq "NULL" || $scan eq ""} {
    error "no scan flop for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
