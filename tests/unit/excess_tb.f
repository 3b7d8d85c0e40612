../../rtl/cfr_excess_rom.sv
../../rtl/cfr_excess.sv
excess_tb.sv
