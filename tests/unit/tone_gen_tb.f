../../tb/cells/ICGx2_ASAP7_75t_L.sv
../../rtl/cfr_clock_gate.sv
../../rtl/cfr_twiddle_rom.sv
../../rtl/cfr_twiddle_table.sv
../../rtl/cfr_tone_gen.sv
tone_gen_tb.sv
