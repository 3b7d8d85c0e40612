# written by tests/cases/column/gen_views.py, times in ps
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_ring -period 8000 [get_ports clk_ring]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
