source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/floorplan.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# repair may take flops to LVT but never to SLVT, which leaks most and eats hold margin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}
set_dont_use {SDFH*_ASAP7_75t_SL}

set db [ord::get_db]
set block [ord::get_db_block]

# first placement, for the scan chains
global_placement -density 0.65

source flow/scan_stitch.tcl

# ports and high fan-out nets, scan_en among them
set_max_fanout 24 [current_design]
buffer_ports
estimate_parasitics -placement
repair_design

# timing-driven placement
global_placement -timing_driven -incremental -density 0.65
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

# static drop, by the flow's own estimate at the slow corner
# M8 and M9 have no resistance in the platform, which would stop the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_pdnsim_source_settings -bump_dx 43 -bump_dy 50 -bump_size 2 -bump_interval 1
analyze_power_grid -net VDD -corner slow -source_type BUMPS
analyze_power_grid -net VSS -corner slow -source_type BUMPS

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
