# write_def.tcl: the DEF beside a saved database (CFR_DB, CFR_DEF)
read_db $::env(CFR_DB)
write_def $::env(CFR_DEF)
