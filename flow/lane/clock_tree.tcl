source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/placed.odb
read_sdc $flow_sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# repair may take flops to LVT but never to SLVT, which leaks most and eats hold margin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}
set_dont_use {SDFH*_ASAP7_75t_SL}

# clock wires are estimated on M5, where the tree runs, in place of the platform's mean
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
global_connect

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# hold at 6 ps over the margin, at the ports too
# Flat timing at the top reads hold inside a block 4 to 6 ps worse than the block alone.
estimate_parasitics -placement
repair_timing -setup {*}[setup_margin]
repair_timing -hold -hold_margin [flow_setting HOLD_MARGIN 6]
detailed_placement
check_placement
estimate_parasitics -placement

# insertion delay at the registers, each corner
set report [open $build/clock_tree.rpt w]
dict for {corner pins} [::clock_arrival::sinks clk] {
  set arrivals [dict values $pins]
  puts $report [format "%s insertion min %.1f mean %.1f max %.1f ps over %d registers" $corner \
    [tcl::mathfunc::min {*}$arrivals] [::clock_arrival::mean $pins] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
close $report
report_clock_skew >> $build/clock_tree.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/clock_tree_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $build/clock_tree_paths.rpt
report_wns > $build/clock_tree_timing.rpt
report_tns >> $build/clock_tree_timing.rpt
report_worst_slack -min >> $build/clock_tree_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/clock_tree_timing.rpt

write_db $build/clock_tree.odb
write_def $build/clock_tree.def
