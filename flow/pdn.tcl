add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, block supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The M5 straps have the width of the kit's wide M4 to M5 via, whose bar cut
# reaches both edges of the strap. The deck flags every cut that stands clear of
# both edges of its upper metal (V4.M5.AUX.2), as square cuts in a wider strap do.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# The chip feeds the M7 straps only where its M8 lines cross them, every 43.2 um
# for each rail, so a strip up to 43.2 um deep along one edge hangs from a single
# line. M7 takes no wider strap than 0.544 um, so the straps come every 2.7 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}

# Two V2 cuts end flush with their M3 pad, and the single V3 cut on an M3 track
# keeps that pad the widest M3 of the stack. A third V2 cut, or two V3 cuts with
# their wider pad, leaves V2 cuts inside the M3 (V2.M3.AUX.2).
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2 -ongrid {M3}

# Two V5 bars for each crossing, as the 0.12 um M5 straps had. The deck flags
# every V5 cut away from an M6 line end (V5.M6.AUX.2), so more bars only add markers.
add_pdn_connect -grid core -layers {M5 M6} -max_columns 2

# V6 cuts at the default pitch stand 34 nm apart, under the 45 nm the rules ask for
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# The rows are already cut, so the memories' halos go until the grid is built
# (flow/pdn_post.tcl puts them back). Otherwise the core straps
# stop at the halo's edge and the rail of the row next to it gets no via.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set halo [$inst getHalo]
  if {$halo ne "NULL"} { odb::dbBox_destroy $halo }
}

# the memories' M4 supply pins are thin, so M5 straps cross them every 1.08 um
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo 0
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6} -max_columns 2
