# Hemp-JE slice partition: the specification's limits

kind = "block"
kit = "asap7"

# planned size is about 45,000 cells a slice at two lanes; ceiling at twice that
cells = 90000

[limits]
# 3% per rail in all, shared between the levels: 1.0% inside a slice, 2.0% in the top grid
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 4.0

# core clock, 1.05 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze: 124.416 x 186.840 um, 2:3 at 58% starting utilization
[[goal]]
figure = "die_area_um2"
min = 23245
max = 23246
