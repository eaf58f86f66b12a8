# clk, scan shift and capture from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reset and scan_en left free
# At the tap the block's reset comes from the reset tree's flops, which are on the chains and change
# with every shift, so its paths are timed like the shift paths. scan_en is free too, so its own
# transition before a capture edge and the capture paths are timed at the tester's period.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, at the tester's strobe
set tester_in [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 4000 $tester_in
set_input_delay {*}$outside -min 0 $tester_in
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
