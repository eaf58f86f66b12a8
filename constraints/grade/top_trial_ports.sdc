# The budgets count from the block's mean clock arrival. reference_early and reference_late hold
# it for this corner as numbers, because the Liberty model hides the register that it is taken at.
# Each budget is a share of the clock's period, as in the block's own constraints: 40% for the
# input stream, reset and scan, 50% for the output stream, rounded to the picosecond.
set period [get_property [get_clocks clk] period]
set near_budget [expr {round(0.40 * $period)}]
set far_budget [expr {round(0.50 * $period)}]

# input stream, adjacent aligner
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay -clock clk -max [expr {$near_budget + $reference_late}] $stream_in
set_input_delay -clock clk -min $reference_early $stream_in
set_output_delay -clock clk -max [expr {$near_budget - $reference_late}] [get_ports s_axis_tready]
set_output_delay -clock clk -min [expr {-$reference_early}] [get_ports s_axis_tready]

# output stream, comparator across the tap
set_input_delay -clock clk -max [expr {$far_budget + $reference_late}] [get_ports m_axis_tready]
set_input_delay -clock clk -min $reference_early [get_ports m_axis_tready]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay -clock clk -max [expr {$far_budget - $reference_late}] $stream_out
set_output_delay -clock clk -min [expr {-$reference_early}] $stream_out

# reset and scan
set test_in [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay -clock clk -max [expr {$near_budget + $reference_late}] $test_in
set_input_delay -clock clk -min $reference_early $test_in
set_output_delay -clock clk -max [expr {$near_budget - $reference_late}] [get_ports {scan_out[*]}]
set_output_delay -clock clk -min [expr {-$reference_early}] [get_ports {scan_out[*]}]
