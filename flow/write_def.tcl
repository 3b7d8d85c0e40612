# DEF and netlist of a saved database
read_db $::env(CFR_DB)
write_def $::env(CFR_DEF)
if {[info exists ::env(CFR_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(CFR_NETLIST)
}
