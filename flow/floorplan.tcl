source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_verilog $build/synth.v
link_design sutlej_mdr
read_sdc $flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area to place, every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set twin [$db findMaster SDFHx${size}_$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# L outline, frozen with the RTL
# The outline was sized from the netlist of the frozen RTL at 64% utilization over the L, counting
# scan flops, taps and macros; the same sum is reported below so that a later netlist shows its own
# utilization against the frozen outline.
set margin 1.08
set site 0.054
set row 0.27
set tap [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set height 174.960
set width 279.990
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - 0.4 * $width * 0.35 * $height}]
set tap_total [expr {$core_area / $row * (1.0 / 50 + 2.0 / $width) * $tap_area}]
set notch_x [expr {round(0.6 * $width / $site) * $site}]
set notch_y [expr {round(0.65 * $height / $row) * $row}]
set inner [expr {$width - $margin}]
set top [expr {$height - $margin}]
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin $margin $inner $margin $inner [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] $top $margin $top]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set report [open $build/floorplan.rpt w]
puts $report [format "outline %.3f x %.3f um, notch corner at %.3f %.3f" $width $height $notch_x $notch_y]
puts $report [format "cells after scan %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_total]
puts $report [format "utilization over the L %.1f%%" [expr {100.0 * ($cell_area + $macro_area + $tap_total) / $core_area}]]
close $report

# column-sum memories
# Four mirrored pairs along the bottom edge in die order, pins facing the channel inside each pair.
# The die index is the first index in the instance name (die[d].estimator...).
set halo 1.08
set channel 16.2
set column_macros {}
set line_macros {}
foreach inst [$block getInsts] {
  if {![regexp {^die\D*(\d+)} [$inst getName] -> die_index]} continue
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend column_macros [list $die_index [$inst getName]] }
    fakeram_256x64 { lappend line_macros [list $die_index [$inst getName]] }
  }
}
if {[llength $column_macros] != 8 || [llength $line_macros] != 4} {
  error "expected 8 column-sum and 4 line memories under die\[d\], found [llength $column_macros] and [llength $line_macros]"
}
set column_macros [lsort -integer -index 0 [lsort -index 1 $column_macros]]
set line_macros [lsort -integer -index 0 [lsort -index 1 $line_macros]]

set macro_width [expr {[[$db findMaster fakeram_256x128] getWidth] / double($dbu)}]
set column_height [expr {[[$db findMaster fakeram_256x128] getHeight] / double($dbu)}]
set x $margin
foreach {left right} $column_macros {
  place_macro -macro_name [lindex $left 1] -location [list $x $margin] -orientation MY
  place_macro -macro_name [lindex $right 1] -location [list [expr {$x + $macro_width + $channel}] $margin] -orientation R0
  set x [expr {$x + 2 * $macro_width + $channel}]
}
set column_row_end $x

# line memories
# Two mirrored pairs on the top edge, ending short of the input region at the notch.
set input_region 27.0
set line_height [expr {[[$db findMaster fakeram_256x64] getHeight] / double($dbu)}]
set x [expr {$notch_x - $margin - $input_region - 2 * (2 * $macro_width + $channel)}]
set y [expr {$top - $line_height}]
foreach {left right} $line_macros {
  place_macro -macro_name [lindex $left 1] -location [list $x $y] -orientation MY
  place_macro -macro_name [lindex $right 1] -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
  set x [expr {$x + 2 * $macro_width + $channel}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# input stream on the notch's inner edge, upper four fifths
# The router counts the notch as a wide obstruction, so these pins end two M4 pitches short of its
# edge to keep the 72 nm spacing that wide metal needs.
set ports [lsort -dictionary [lmap port [get_ports s_axis_*] {get_name $port}]]
set first [expr {$height - 2.0}]
set last [expr {$notch_y + 0.2 * ($height - $notch_y) + 0.048}]
set step [expr {($first - $last) / ([llength $ports] - 1)}]
set i 0
foreach port $ports {
  set y [expr {0.012 + 0.048 * round(($first - $i * $step - 0.012) / 0.048)}]
  place_pin -pin_name $port -layer M4 -location [list [expr {$notch_x - 0.096 - 0.042}] $y]
  incr i
}

# output stream on the bottom edge, right of the memories
set ports [lsort -dictionary [lmap port [get_ports m_axis_*] {get_name $port}]]
set first [expr {$column_row_end + 4.0}]
set last [expr {$width - 4.0}]
set step [expr {($last - $first) / ([llength $ports] - 1)}]
set i 0
foreach port $ports {
  set x [expr {0.012 + 0.048 * round(($first + $i * $step - 0.012) / 0.048)}]
  place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
  incr i
}

# clock, reset and scan on the left edge, in the band between the memory rows
set ports [lsort -dictionary [lmap port [get_ports scan_in*] {get_name $port}]]
lappend ports rst_n clk scan_en
lappend ports {*}[lsort -dictionary [lmap port [get_ports scan_out*] {get_name $port}]]
set first [expr {$margin + $column_height + 2 * $halo}]
set last [expr {$top - $line_height - 2 * $halo}]
set step [expr {($last - $first) / ([llength $ports] - 1)}]
set i 0
foreach port $ports {
  set y [expr {0.012 + 0.048 * round(($first + $i * $step - 0.012) / 0.048)}]
  place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
  incr i
}

source [flow_setting POWER_GRID flow/power_grid.tcl]

source flow/scan_replace.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
