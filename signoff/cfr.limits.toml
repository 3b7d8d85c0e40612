# Caliper-CFR sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
# crossings settle within one clk_core period, ahead of their synchronized qualifier
max_delay_ns = 0.941

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# IQ in, west
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# IQ out, east
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# symbol strobe, passed up the column
[[timing.port]]
name = "sym_strobe_in"
modes = ["func"]
input_ns = [0.0, 0.518]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "sym_strobe_out"
modes = ["func"]
output_ns = [0.0, 0.423]
load_ff = 5

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# resets, test controls and any other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[power.macro_mw]
fakeram7_256x256 = 1.2
fakeram_256x128 = 0.5
fakeram_256x64 = 0.5
fakeregfile_128x64 = 0.5
fakeregfile_64x64 = 0.5

# throughput: cycles per symbol in steady state, four iterations
[[goal]]
figure = "bench_symbol_cycles"
max = 37900

# latency: input tlast to the last corrected subcarrier, over every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 37900

# outline fixed at RTL freeze: bounding box of the L, 267.84 um by 191.16 um
[[goal]]
figure = "die_area_um2"
max = 51200.3
