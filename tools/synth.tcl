# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
# writes cfr_tied.v (gates' test enables tied low), hints/ with the stages, registers.tsv
lassign $argv out sdc
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set_thread_count 8

# slow corner, LVT then SLVT, memories last
foreach vt {LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set memories {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
foreach memory $memories {
  read_liberty $libs/$memory.lib
}

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory $memories {
  read_lef -library $platform/lef/$memory.lef
}
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and scan flops come in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# clock gating by enable (doc/specification.rst, Clocking): every enable group of 2 bits or more
# gets a library gate, at most 32 bits behind one, so that a gated net is one leaf cluster of
# the tree; the RTL's own gates are instantiated and stay. The gates' test enable is tied low
# here and moved to scan_en by flow/gate_test_enable.py.
set_dont_use -unless_named {ICGx2_ASAP7_75t_L}
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 2 -max_bits 32

# registers as written, for the sign-off rtl check and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top cfr {*}$sources
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out/stages
write_hints $out/hints
write_register_record $out/registers.tsv

report_results
write_netlist $out/cfr_tied.v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_power > $out/power.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt
