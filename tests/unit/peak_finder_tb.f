../../rtl/cfr_peak_finder.sv
peak_finder_tb.sv
