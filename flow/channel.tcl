# ring node, strobe stage and configuration crossing in the centre channel
set block [ord::get_db_block]
set dbu [dict get $geometry dbu]
set halo $::env(CFR_MACRO_HALO)
lassign [dict get $geometry channel] channel_x0 channel_x1
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1

set region [odb::dbRegion_create $block channel]
odb::dbBox_create $region [expr {round(($channel_x0 + $halo) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round(($channel_x1 - $halo) * $dbu)}] [expr {round($core_y1 * $dbu)}]
set group [odb::dbGroup_create $region channel]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $::env(CFR_CHANNEL_INSTANCES) {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {$members == 0} {
  error "no instance matches $::env(CFR_CHANNEL_INSTANCES)"
}

# The patterns catch registers only, because synthesis numbers the gates. Left outside, the gates
# packed against the region's west wall, and the wires of every register crossed it where global
# routing found M2 and M4 full.
source $::env(CFR_ROOT)/flow/group_gates.tcl
set joined [join_gates $group]
puts "channel: $members instances and $joined of their gates"
