# 1.5 GHz grade of the block: the function, latency and outline of release 1.1, with the clock,
# the port budgets and the memory power scaled to the faster clock
kind = "block"
kit = "asap7"
cells = 160000

# 3% per rail less the chip's share, which the integration notes set at 0.36% on VDD at
# 1.35 GHz and which grows with the clock to 0.40%
[limits]
ir_drop_pct = 2.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 4.0 and 2.5 mW at 1.35 GHz, scaled to 1.5 GHz
[power]
macro_mw.fakeram_256x128 = 4.45
macro_mw.fakeram_256x64 = 2.78

# functional clock, 1.5 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.022]

# scan shift on the same pin, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# input stream, adjacent aligner, 40% of the period
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]
load_ff = 5.0

# output stream, comparator across the tap, 50% of the period
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
load_ff = 10.0

# reset and scan pins on the left edge, 40% of the period
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]

# every port during scan shift, 40% of the tester period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# one pixel position per lane per cycle, sustained
[[goal]]
figure = "bench_positions_per_lane_cycle"
min = 0.999

# input beat to output beat, without stalls
[[goal]]
figure = "bench_latency_cycles"
max = 48

# the outline of release 1.0, so that the grade drops into the same tap: bounding rectangle of
# the L, 279.990 x 174.960 um
[[goal]]
figure = "die_area_um2"
max = 48987.1
