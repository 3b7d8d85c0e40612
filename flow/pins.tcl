source $::env(CFR_ROOT)/flow/geometry.tcl
set geometry [cfr_geometry]
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $geometry notch] notch_x0 notch_y0 notch_x1 notch_y1
lassign [dict get $geometry channel] channel_x0 channel_x1
set block [ord::get_db_block]

proc bus_bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# west: clk_core at the centroid height of the L, IQ in above it, the other controls below
set height [expr {$die_y1 - $die_y0}]
set west_y [expr {$die_y0 + 0.47 * $height}]
place_pin -pin_name clk_core -layer M4 -location [list $die_x0 $west_y] -force_to_die_boundary
set y [expr {$west_y + 2.0}]
foreach name [concat [bus_bits $block s_axis_tdata*] [bus_bits $block s_axis_tuser*] s_axis_tlast s_axis_tvalid s_axis_tready] {
  place_pin -pin_name $name -layer M4 -location [list $die_x0 $y] -force_to_die_boundary
  set y [expr {$y + 0.384}]
}
set y [expr {$west_y - 2.0}]
foreach name {clk_ring rst_core_n rst_ring_n scan_en test_mode} {
  place_pin -pin_name $name -layer M4 -location [list $die_x0 $y] -force_to_die_boundary
  set y [expr {$y - 1.92}]
}

# east, below the notch: IQ out, centred under the memories that hang from the notch
set names [concat [bus_bits $block m_axis_tdata*] [bus_bits $block m_axis_tuser*] m_axis_tlast m_axis_tvalid m_axis_tready]
set grid_height [lindex [dict get $geometry grid_size] 1]
set free [expr {$notch_y0 - $grid_height - $::env(CFR_MACRO_HALO)}]
set east_y [expr {$free > 20 ? $free / 2.0 : $notch_y0 / 2.0}]
set y [expr {$east_y - 0.384 * [llength $names] / 2.0}]
foreach name $names {
  place_pin -pin_name $name -layer M4 -location [list $die_x1 $y] -force_to_die_boundary
  set y [expr {$y + 0.384}]
}

# south and north, in the centre channel: each output right above its input
set pairs {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend pairs "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
}
lappend pairs ring_in_valid ring_out_valid sym_strobe_in sym_strobe_out
foreach bit {0 1 2 3 4 5 6 7} {
  lappend pairs "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set pitch 0.576
set count [expr {[llength $pairs] / 2}]
set x [expr {($channel_x0 + $channel_x1) / 2.0 - $pitch * ($count - 1) / 2.0}]
set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
foreach {input output} $pairs {
  place_pin -pin_name $input -layer M5 -location [list $x [expr {$die_y0 + 0.24}]] -pin_size {0.024 0.48}
  place_pin -pin_name $output -layer M5 -location [list $x [expr {$die_y1 - 0.24}]] -pin_size {0.024 0.48}
  set x [expr {$x + $pitch}]
}
