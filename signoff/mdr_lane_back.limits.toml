kind = "block"
kit = "asap7"
cells = 60000

# the block's share of the tap's 3% static drop, fed over its M8 pins; the top holds 2.3% on VDD
# and the chip 0.37%
[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M7"
top_supply_layer = "M8"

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
