source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/floorplan.odb
read_sdc $flow_sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# repair may take flops to LVT but never to SLVT, which leaks most and eats hold margin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}
set_dont_use {SDFH*_ASAP7_75t_SL}

set db [ord::get_db]
set block [ord::get_db_block]
set density [flow_setting PLACE_DENSITY 0.75]

# first placement, for the scan segments
global_placement -density $density

source flow/lane/scan_stitch.tcl

# ports and high fan-out nets, scan_en among them
set_max_fanout 24 [current_design]
buffer_ports
estimate_parasitics -placement
repair_design

# timing-driven placement
global_placement -timing_driven -incremental -density $density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# setup repair against the flow constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/place_paths.rpt
report_wns > $build/place_timing.rpt
report_tns >> $build/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place_timing.rpt
report_design_area >> $build/place_timing.rpt

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
