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

# Every bus of a pair leaves its channel at the south end and turns there, where the global router
# found the layers along y full. The mouth, a halo deep on each side of the memories' south edge,
# is blocked and has no rows. A soft blockage there took in about 1,100 of the repair's buffers
# and 68 clock gates, whose pins took the tracks that the buses pass through, and a blockage over
# rows lies over their end cells, which the placement check refuses.
foreach {west east} $grids {
  set x0 [expr {[[[$block findInst $west] getBBox] xMax] + round($halo * $dbu)}]
  set x1 [expr {[[[$block findInst $east] getBBox] xMin] - round($halo * $dbu)}]
  set edge [[[$block findInst $west] getBBox] yMin]
  set y0 [expr {$edge - round($halo * $dbu)}]
  set y1 [expr {$edge + round($halo * $dbu)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set pitch [$row getSpacing]
    set end [expr {$x + [$row getSiteCount] * $pitch}]
    if {$y + [$site getHeight] <= $y0 || $y >= $y1 || $end <= $x0 || $x >= $x1} continue
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $x) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient $direction $west_sites $pitch
    }
    set east_x [expr {$x + (($x1 - $x + $pitch - 1) / $pitch) * $pitch}]
    if {$east_x < $end} {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient $direction [expr {($end - $east_x) / $pitch}] $pitch
    }
  }
}

# Each grid memory's word registers, those on its pins, stay in their pair's channel above the
# mouth. The write broadcast and the read return pull them along x, and a word register placed
# in the other pair's channel sent its bus over the memories, where M6 is the one layer along x.
# A write word reaches its pin through an inverter, which joins with its register.
source $::env(CFR_ROOT)/flow/group_gates.tcl
proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
      set input $iterm
    }
  }
  if {$inputs == 1} {
    return $input
  }
  return ""
}

proc word_cells {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return {}
  }
  set cells {}
  if {[$iterm isInputSignal]} {
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} break
      lappend cells $inst
      set input [single_input $inst]
      if {[[$inst getMaster] isSequential] || $input eq ""} break
      set net [$input getNet]
    }
  } else {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [[$inst getMaster] isSequential]} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

foreach {west east} $grids {
  set x0 [expr {[[[$block findInst $west] getBBox] xMax] + round($halo * $dbu)}]
  set x1 [expr {[[[$block findInst $east] getBBox] xMin] - round($halo * $dbu)}]
  set y0 [expr {[[[$block findInst $west] getBBox] yMin] + round($halo * $dbu)}]
  set region [odb::dbRegion_create $block "words_[llength [$block getRegions]]"]
  odb::dbBox_create $region $x0 $y0 $x1 [expr {round($core_y1 * $dbu)}]
  set group [odb::dbGroup_create $region [$region getName]]
  set members 0
  foreach name [list $west $east] {
    foreach iterm [[$block findInst $name] getITerms] {
      foreach inst [word_cells $iterm] {
        if {[$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr members
        }
      }
    }
  }
  puts "[$region getName]: $members cells on the pins of $west and $east, and [join_gates $group] of their gates"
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
