# after the first global placement: gates beside their registers, chains, spare cells
source $::env(CFR_ROOT)/flow/gate_split.tcl
source $::env(CFR_ROOT)/flow/scan_stitch.tcl
source $::env(CFR_ROOT)/flow/spare_cells.tcl
