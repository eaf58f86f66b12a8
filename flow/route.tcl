source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/clock_tree.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# repair may take flops to LVT but never to SLVT, which leaks most and eats hold margin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}
set_dont_use {SDFH*_ASAP7_75t_SL}

# global route, with a quarter of each layer kept for the detailed router
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing

# repair on the routed estimate
repair_timing -setup {*}[setup_margin]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_wns > $build/global_route_timing.rpt
report_tns >> $build/global_route_timing.rpt
report_worst_slack -min >> $build/global_route_timing.rpt

detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 0

# fill, without decap cells, which can break spacing to wires laid before them
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

write_db $build/routed.odb
write_def $build/routed.def
write_verilog $build/routed.v

# timing on the routed wires
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/route_paths.rpt
report_checks -path_delay min -group_path_count 10 >> $build/route_paths.rpt
report_wns > $build/route_timing.rpt
report_tns >> $build/route_timing.rpt
report_worst_slack -min >> $build/route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/route_timing.rpt

set stage route
source flow/checks.tcl
