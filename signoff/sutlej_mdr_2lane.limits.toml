kind = "block"
kit = "asap7"
cells = 150000

# the top's share of the 3% static drop on VDD: the chip keeps 0.37% at the two-lane tap's measured
# power density (1.02 times release 1.0's) and each lane block 0.3% inside itself
[limits]
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

# functional clock, 1.35 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# scan shift on the same pin, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# input stream, adjacent aligner
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
load_ff = 5.0

# output stream, comparator across the tap
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
load_ff = 10.0

# reset and scan pins on the left edge
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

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

# two pixel positions in every cycle, one per lane, sustained
[[goal]]
figure = "bench_positions_per_lane_cycle"
min = 0.999

# input beat to output beat, without stalls
[[goal]]
figure = "bench_latency_cycles"
max = 48

# outline frozen with the two-lane patch: bounding rectangle of the L, 322.434 x 201.420 um
[[goal]]
figure = "die_area_um2"
max = 64944.7
