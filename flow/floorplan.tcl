source $::env(CFR_ROOT)/flow/geometry.tcl
set geometry [cfr_geometry]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [dict get $geometry dbu]
lassign [lmap value [dict get $geometry notch] { expr {round($value * $dbu)} }] notch_x0 notch_y0 notch_x1 notch_y1

# notch: no cells, wires or pins
odb::dbBlockage_create $block $notch_x0 $notch_y0 $notch_x1 $notch_y1
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] $notch_x0 $notch_y0 $notch_x1 $notch_y1
}

# rows end at the notch's west wall
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set top [expr {$y + [$site getHeight]}]
  if {$top <= $notch_y0} continue
  set pitch [$row getSpacing]
  set sites [expr {($notch_x0 - $x) / $pitch}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient $direction $sites $pitch
}

source $::env(CFR_ROOT)/flow/scan_swap.tcl
source $::env(CFR_ROOT)/flow/channel.tcl
