# spare cell clusters for metal-only fixes
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cluster contents, tie in the middle to keep its net short
# OA21x1 does not exist in the library, so the cluster holds the smallest OA21, OA21x2.
set ::spare_cells {}
foreach {kind name} {
  inv INVx2_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L
  ao21 AO21x1_ASAP7_75t_L oa21 OA21x2_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L
  buf BUFx4_ASAP7_75t_L dff DFFHQNx1_ASAP7_75t_L
} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  lappend ::spare_cells $kind $master
}
set ::spare_width 0
set ::spare_height 0
foreach {kind master} $::spare_cells {
  incr ::spare_width [$master getWidth]
  set ::spare_height [expr {max($::spare_height, [$master getHeight])}]
}
set cluster_size [expr {[llength $::spare_cells] / 2}]

# standard cells before
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr standard
}
set target [expr {max(1, round(0.01 * $standard / $cluster_size))}]

# row spans at each height, merged
set ::spare_rows {}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set span [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  dict lappend ::spare_rows [$box yMin] $span
  set row_height [$box dy]
  incr row_area [expr {[$box dx] * $row_height}]
}
foreach y [dict keys $::spare_rows] {
  set merged {}
  foreach span [lsort -integer -index 0 [dict get $::spare_rows $y]] {
    lassign [lindex $merged end] x0 x1
    if {[llength $merged] && [lindex $span 0] <= $x1} {
      lset merged end 1 [expr {max($x1, [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  dict set ::spare_rows $y $merged
}

# macros with their halo
set halo 4
if {[info exists ::env(CFR_MACRO_HALO)]} {
  set halo $::env(CFR_MACRO_HALO)
}
set halo [expr {round($halo * $dbu)}]
set ::spare_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# detailed placement keeps non-members out of a region, so a cluster that starts in one
# joins its group
set ::spare_regions {}
foreach region [$block getRegions] {
  set groups [$region getGroups]
  if {[llength $groups] == 0} continue
  foreach box [$region getBoundaries] {
    lappend ::spare_regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
  }
}

# snapped location, orientation and group of a cluster at x y, or nothing where it does not fit
proc spare_fits {x y} {
  if {![dict exists $::spare_rows $y]} {
    return {}
  }
  set found {}
  foreach span [dict get $::spare_rows $y] {
    lassign $span x0 x1 site orient
    set snapped [expr {$x0 + (max($x, $x0) - $x0 + $site - 1) / $site * $site}]
    if {$snapped - $x < $site && $snapped + $::spare_width <= $x1} {
      set found [list $snapped $orient]
      break
    }
  }
  if {$found eq ""} {
    return {}
  }
  set x0 [lindex $found 0]
  set x1 [expr {$x0 + $::spare_width}]
  set y1 [expr {$y + $::spare_height}]
  foreach box $::spare_keepouts {
    lassign $box left bottom right top
    if {$x0 < $right && $left < $x1 && $y < $top && $bottom < $y1} {
      return {}
    }
  }
  set group NULL
  foreach box $::spare_regions {
    lassign $box left bottom right top region_group
    if {$left <= $x0 && $x0 < $right && $bottom <= $y && $y < $top} {
      set group $region_group
    }
  }
  return [list {*}$found $group]
}

# reach samples along the rows, about every 5 um
set spacing [expr {5 * $dbu}]
set every [expr {max(1, $spacing / $row_height)}]
set samples {}
set index 0
foreach y [lsort -integer [dict keys $::spare_rows]] {
  if {[incr index] % $every} continue
  foreach span [dict get $::spare_rows $y] {
    lassign $span x0 x1
    for {set x [expr {$x0 + $spacing / 2}]} {$x < $x1} {incr x $spacing} {
      lappend samples $x $y
    }
  }
}

# pitch step: least common multiple of site width and row height
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set a $site
set b $row_height
while {$b} {
  lassign [list $b [expr {$a % $b}]] a b
}
set step [expr {$site * $row_height / $a}]

# square grid, origin shifted in quarters of the pitch
# Among the grids with the count nearest the target, the one whose farthest row point
# lies nearest to a cluster wins: a grid that merely fits the count can miss the narrow
# strips between the grid memories.
set core [$block getCoreArea]
set ideal [expr {sqrt(double($row_area) / $target)}]
set best {}
for {set pitch [expr {max($step, int(0.8 * $ideal) / $step * $step)}]} {$pitch <= 1.25 * $ideal} {incr pitch $step} {
  for {set shift 0} {$shift < 16} {incr shift} {
    set x0 [expr {[$core xMin] + ($shift % 4) * $pitch / 4 / $site * $site}]
    set y0 [expr {[$core yMin] + ($shift / 4) * $pitch / 4 / $row_height * $row_height}]
    set columns [expr {([$core xMax] - $::spare_width - $x0) / $pitch + 1}]
    set rows [expr {([$core yMax] - $row_height - $y0) / $pitch + 1}]
    set centres {}
    for {set r 0} {$r < $rows} {incr r} {
      for {set c 0} {$c < $columns} {incr c} {
        set y [expr {$y0 + $r * $pitch}]
        set fit [spare_fits [expr {$x0 + $c * $pitch}] $y]
        if {[llength $fit]} {
          lappend centres [expr {[lindex $fit 0] + $::spare_width / 2}] $y
        }
      }
    }
    set miss [expr {abs([llength $centres] / 2 - $target)}]
    if {[llength $centres] == 0 || ($best ne "" && $miss > [lindex $best 0 0])} continue
    set bound [expr {$best ne "" && $miss == [lindex $best 0 0] ? [lindex $best 0 1] : inf}]
    set worst 0
    foreach {sx sy} $samples {
      set nearest inf
      foreach {cx cy} $centres {
        set nearest [expr {min($nearest, ($sx - $cx) ** 2 + ($sy - $cy) ** 2)}]
      }
      set worst [expr {max($worst, $nearest)}]
      if {$worst > $bound} break
    }
    if {$worst > $bound} continue
    set score [list $miss $worst [expr {abs($pitch - $ideal)}]]
    set better [expr {$best eq ""}]
    if {!$better} {
      foreach new $score old [lindex $best 0] {
        if {$new != $old} {
          set better [expr {$new < $old}]
          break
        }
      }
    }
    if {$better} {
      set best [list $score $pitch $columns $rows $x0 $y0]
    }
  }
}
lassign $best score pitch columns rows x0 y0

# clusters, inputs tied low
set names {}
set nets {}
for {set r 0} {$r < $rows} {incr r} {
  for {set c 0} {$c < $columns} {incr c} {
    set y [expr {$y0 + $r * $pitch}]
    set fit [spare_fits [expr {$x0 + $c * $pitch}] $y]
    if {[llength $fit] == 0} continue
    lassign $fit x orient group
    set net [odb::dbNet_create $block "spare_${r}_${c}_low"]
    lappend nets [$net getName]
    foreach {kind master} $::spare_cells {
      set inst [odb::dbInst_create $block $master "spare_${r}_${c}_$kind"]
      lappend names [$inst getName]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT" || $kind eq "tielo"} {
          $iterm connect $net
        }
      }
      incr x [$master getWidth]
    }
  }
}
global_connect

set_dont_touch [get_cells $names]
set_dont_touch [get_nets $nets]

puts [format "spare cells: %d clusters, %d cells, pitch %.2f um by %.2f um (%d standard cells before)" \
  [llength $nets] [llength $names] [expr {double($pitch) / $dbu}] [expr {double($pitch) / $dbu}] $standard]
