# Hemp-JE top level: the specification's limits

kind = "block"
kit = "asap7"

# planned size is about 30,000 cells of top logic; ceiling at twice that
cells = 60000

[limits]
# 3% per rail in all, shared between the levels: 2.0% in the top grid, 1.0% inside a slice
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0

# core clock, 1.05 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, 525 MHz, divided by two from clk
[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 1.905
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# input stream, west edge: the NoC router is two tiles away
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# output stream, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# AXI4-Lite, north edge: 950 ps of the 1,905 ps period outside the block
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 0.950]

# any other port in functional mode: half the period of its clock
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# tester budget in scan shift: 40% of the shift period each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# one primitive quartet of total angular momentum four every 50 cycles per slice at two lanes;
# throughput scales with lanes, so cycles times lanes stays within 100
[[goal]]
figure = "lane_cycles_per_quartet"
value = "bench_quartet_cycles * bench_lanes"
max = 100

# outline fixed at RTL freeze: 398.304 x 453.600 um, two rows of three slices beside the spine
[[goal]]
figure = "die_area_um2"
min = 180670
max = 180671
