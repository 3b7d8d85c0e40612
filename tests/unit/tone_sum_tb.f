../../rtl/cfr_tone_sum.sv
tone_sum_tb.sv
