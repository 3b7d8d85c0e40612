add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, block supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 2.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch stand 34 nm apart, under the 45 nm the rules ask for
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# the memories' M4 supply pins, crossed by the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $::env(CFR_MACRO_HALO)
add_pdn_connect -grid memories -layers {M4 M5}
