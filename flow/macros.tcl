source $::env(CFR_ROOT)/flow/geometry.tcl
set geometry [cfr_geometry]
set block [ord::get_db_block]
set dbu [dict get $geometry dbu]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $geometry notch] notch_x0 notch_y0 notch_x1 notch_y1
lassign [dict get $geometry grid_size] grid_width grid_height
set halo $::env(CFR_MACRO_HALO)

proc memories {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# on the placement grid: sites in x, and in y rows that also put the M4 pins on their tracks
proc on_grid {x y} {
  set core_x0 [lindex $::env(CORE_AREA) 0]
  set site 0.054
  set pitch 2.16
  list [expr {$core_x0 + floor(($x - $core_x0) / $site + 1e-6) * $site}] [expr {floor($y / $pitch + 1e-6) * $pitch}]
}

proc place {name x y orientation} {
  place_macro -macro_name $name -location [on_grid $x $y] -orientation $orientation -exact
}

# the IFFT's delay memory is told from the grid memories by its name
set ifft {}
set grids {}
foreach name [memories $block fakeram7_256x256] {
  if {[string match -nocase *ifft* $name]} {
    lappend ifft $name
  } else {
    lappend grids $name
  }
}
if {[llength $ifft] != 1 || [llength $grids] != 4} {
  error "expected one IFFT and four grid fakeram7_256x256, found '$ifft' and '$grids'"
}

# grids along the north edge: in each pair the left one is mirrored, so both pin edges face the channel
set north [expr {$core_y1 - $grid_height}]
foreach name $grids x [dict get $geometry columns] orientation {MY R0 MY R0} {
  place $name $x $north $orientation
}

# the IFFT's memories hang from the notch's south wall, pins to the west
set hanging [expr {$notch_y0 - $grid_height}]
lassign [dict get $geometry hanging] delay_x buffer_x
if {$delay_x < $notch_x0} {
  error "the IFFT's memories are wider than the notch"
}
place [lindex $ifft 0] $delay_x $hanging R0
place [lindex [memories $block fakeram_256x128] 0] $buffer_x $hanging R0

# south edge, east of the centre channel, two halos apart
set x [expr {[lindex [dict get $geometry channel] 1] + $halo}]
foreach master {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  set name [lindex [memories $block $master] 0]
  place $name $x [expr {$core_y0 + 1.08}] R0
  set width [expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
  set x [expr {$x + $width + 2 * $halo}]
}

# halos and fixed places
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  $inst setPlacementStatus FIRM
}
