# clk, functional period
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# estimates, from the estimators' output registers across the short leg
set estimates [get_ports {est_valid est_last est_x[*] est_n25[*]}]
set_input_delay {*}$outside -max 500 $estimates
set_input_delay {*}$outside -min 0 $estimates

# stall, from the output stage's stall logic and tree
set_input_delay {*}$outside -max 440 [get_ports advance_next]
set_input_delay {*}$outside -min 0 [get_ports advance_next]

# reset, from the reset tree, and scan
# scan_en is free here and timed at the functional period, which is tighter than its shift budget.
set test_in [get_ports {rst scan_en scan_in[*]}]
set_input_delay {*}$outside -max 300 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# results, into the output stage's buffer
set results [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$outside -max 450 $results
set_output_delay {*}$outside -min 0 $results
