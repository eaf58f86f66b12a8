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

# first placement, for the scan chains
global_placement -density 0.65

source flow/scan_stitch.tcl

# ports and high fan-out nets, scan_en among them
set_max_fanout 24 [current_design]
buffer_ports

# ports whose buffers must stay at the pin, named by the level
# The repairs may take a port's buffer out and drive a long wire from the pin, which the block's
# Liberty model then times 9 ps apart from flat timing at a top.
foreach pattern [flow_setting KEEP_PORT_BUFFERS {}] {
  foreach port [get_ports $pattern] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
      set_dont_touch [get_cells -of_objects $load]
    }
  }
}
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

# spare cells for metal-only fixes
# Groups are set out on a grid in each standard-cell region of the L, so that every cell lies
# within 40 um of one, less 2 um for legalization. They come after the chains are stitched and
# timing is repaired, and only they are legalized, so that no other cell moves.
set spare_reach 38.0
set spare_mix {
  inverter_0 INVx2_ASAP7_75t_R inverter_1 INVx2_ASAP7_75t_R
  nand_0 NAND2x1_ASAP7_75t_R nand_1 NAND2x1_ASAP7_75t_R
  nor_0 NOR2x1_ASAP7_75t_R nor_1 NOR2x1_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R buffer BUFx4_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R
}
set units [$block getDbUnitsPerMicron]

# regions from the rows, the memories and the outline
set row_boxes [lmap row [$block getRows] {set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
set core_left [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 0}]]
set core_bottom [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 1}]]
set core_right [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 2}]]
set core_top [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 3}]]
set notch_bottom [tcl::mathfunc::max {*}[lmap box $row_boxes {
  expr {[lindex $box 2] == $core_right ? [lindex $box 3] : 0}
}]]
set notch_left [tcl::mathfunc::max {*}[lmap box $row_boxes {
  expr {[lindex $box 1] >= $notch_bottom ? [lindex $box 2] : 0}
}]]
set columns {}
set lines {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box yMin] < ($core_top - $core_bottom) / 2} {
    lappend columns $entry
  } else {
    lappend lines $entry
  }
}
set columns [lsort -integer -index 0 $columns]
set lines [lsort -integer -index 0 $lines]
set column_top [tcl::mathfunc::max {*}[lmap box $columns {lindex $box 3}]]
set column_end [tcl::mathfunc::max {*}[lmap box $columns {lindex $box 2}]]
set line_bottom [tcl::mathfunc::min {*}[lmap box $lines {lindex $box 1}]]

set regions [list \
  band [list $core_left $column_top $column_end $line_bottom] \
  short_leg [list $column_end $core_bottom $core_right $notch_bottom] \
  top_left [list $core_left $line_bottom [lindex $lines 0 0] $core_top] \
  input_corner [list [lindex $lines end 2] $line_bottom $notch_left $core_top]]
foreach {label row} [list column_channel $columns line_channel $lines] {
  set index 0
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    if {[lindex $right 0] - [lindex $left 2] < 5 * $units} continue
    lappend regions ${label}_$index [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
    incr index
  }
}

# the fewest tiles whose centres lie within reach of all their corners
proc spare_tiles {width height reach} {
  set best {}
  for {set across 1} {$across <= 16} {incr across} {
    set left_over [expr {2 * $reach - double($width) / $across}]
    if {$left_over <= 0} continue
    set down [expr {int(ceil($height / $left_over))}]
    if {$best eq "" || $across * $down < [lindex $best 0] * [lindex $best 1]} {
      set best [list $across $down]
    }
  }
  return $best
}

# one group a tile, inputs on a tie cell of its own and outputs open
# The flop is clocked from the clock port with D, SI and SE tied low, so the timer sees a clocked
# register with constant data. It keeps no dont_touch, because the tree builder must move its clock
# pin onto a leaf.
set clock [[$block findBTerm clk] getNet]
set spare_groups 0
set spare_area 0
foreach {region box} $regions {
  lassign $box left bottom right top
  lassign [spare_tiles [expr {($right - $left) / double($units)}] [expr {($top - $bottom) / double($units)}] \
    $spare_reach] across down
  for {set i 0} {$i < $across} {incr i} {
    for {set j 0} {$j < $down} {incr j} {
      set x [expr {$left + ($right - $left) * (2 * $i + 1) / (2 * $across)}]
      set y [expr {$bottom + ($top - $bottom) * (2 * $j + 1) / (2 * $down)}]
      set group spare_${region}_g[expr {$i * $down + $j}]
      set tied [odb::dbNet_create $block ${group}_tied]
      foreach {role name} $spare_mix {
        set master [$db findMaster $name]
        set cell [odb::dbInst_create $block $master ${group}_$role]
        foreach term [$cell getITerms] {
          if {[[$term getMTerm] getName] eq "CLK"} {
            $term connect $clock
          } elseif {[$term isInputSignal] || ($role eq "tie" && [$term isOutputSignal])} {
            $term connect $tied
          }
        }
        if {$role ne "flop"} {
          $cell setDoNotTouch 1
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr x [$master getWidth]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      }
      $tied setDoNotTouch 1
      incr spare_groups
    }
  }
}
global_connect
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement
puts [format "spare cells: %d groups of %d cells, %.1f um2" $spare_groups [expr {[llength $spare_mix] / 2}] \
  [expr {$spare_area / double($units * $units)}]]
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
