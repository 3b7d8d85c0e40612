# outline, notch and memory columns, in microns
proc cfr_geometry {} {
  lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  lassign $::env(CFR_NOTCH) notch_x0 notch_y0 notch_x1 notch_y1
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set grid_width [expr {[[$db findMaster fakeram7_256x256] getWidth] / double($dbu)}]
  set grid_height [expr {[[$db findMaster fakeram7_256x256] getHeight] / double($dbu)}]

  set buffer_width [expr {[[$db findMaster fakeram_256x128] getWidth] / double($dbu)}]
  set halo $::env(CFR_MACRO_HALO)

  # the IFFT's memories hang from the notch's south wall, two halos apart, so no short rows
  # lie between them
  set buffer_x [expr {$core_x1 - $buffer_width}]
  set delay_x [expr {$buffer_x - 2 * $halo - $grid_width}]

  # four grid memories west of the notch as two facing pairs, the centre channel between them
  set channel 24.0
  set east [expr {$delay_x - 2 * $halo}]
  set pair [expr {($east - $core_x0 - 4 * $grid_width - $channel) / 2.0}]
  set columns {}
  set x $core_x0
  foreach step [list $pair $channel $pair 0] {
    lappend columns $x
    set x [expr {$x + $grid_width + $step}]
  }
  set channel_x0 [expr {[lindex $columns 1] + $grid_width}]
  set channel_x1 [lindex $columns 2]

  return [dict create \
    die [list $die_x0 $die_y0 $die_x1 $die_y1] \
    core [list $core_x0 $core_y0 $core_x1 $core_y1] \
    notch [list $notch_x0 $notch_y0 $notch_x1 $notch_y1] \
    grid_size [list $grid_width $grid_height] \
    columns $columns \
    hanging [list $delay_x $buffer_x] \
    channel [list $channel_x0 $channel_x1] \
    dbu $dbu]
}
