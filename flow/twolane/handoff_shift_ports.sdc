# The budgets count from the tap's mean clock arrival. reference_early and reference_late hold it
# for this corner as numbers, because the Liberty model hides the register that it is taken at.

# every port, at the tester's strobe
set tester_in [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay -clock clk -max [expr {4000 + $reference_late}] $tester_in
set_input_delay -clock clk -min $reference_early $tester_in
set_output_delay -clock clk -max [expr {4000 - $reference_late}] [all_outputs]
set_output_delay -clock clk -min [expr {-$reference_early}] [all_outputs]
