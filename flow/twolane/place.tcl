source flow/twolane/libraries.tcl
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
set dbu [$block getDbUnitsPerMicron]

# first placement, for the scan chains
global_placement -density 0.65

source flow/twolane/scan_stitch.tcl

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
report_checks -path_delay min -group_path_count 5 >> $build/place_paths.rpt
report_wns > $build/place_timing.rpt
report_tns >> $build/place_timing.rpt
report_worst_slack -max >> $build/place_timing.rpt
report_worst_slack -min >> $build/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place_timing.rpt
report_design_area >> $build/place_timing.rpt

# utilization of each leg, over the rows that it holds
proc region_utilization {left bottom right top} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
    set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
    if {$width > 0 && $height > 0} {
      set row_area [expr {$row_area + double($width) * $height}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
    }
  }
  list [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}]
}
set die [$block getDieArea]
set notch_x 0
set notch_y 0
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax]} {
    set notch_x $x
  }
  if {$y != [$die yMin] && $y != [$die yMax]} {
    set notch_y $y
  }
}
set utilization [open $build/place_utilization.rpt w]
foreach {name box} [list "long leg" [list [$die xMin] [$die yMin] $notch_x [$die yMax]] \
    "short leg" [list $notch_x [$die yMin] [$die xMax] $notch_y]] {
  lassign [region_utilization {*}$box] cells rows
  puts $utilization [format "%-10s cells %9.1f um2, free rows %9.1f um2, utilization %.1f%%" $name $cells $rows \
    [expr {100.0 * $cells / $rows}]]
}
close $utilization

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v

# global route of the placed design, for congestion and for timing on routed estimates
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/place_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_wns > $build/place_routed_timing.rpt
report_tns >> $build/place_routed_timing.rpt
report_worst_slack -max >> $build/place_routed_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $build/place_routed_timing.rpt
