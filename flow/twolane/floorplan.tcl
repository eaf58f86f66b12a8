source flow/twolane/libraries.tcl
set build $::env(BUILD_DIR)
read_verilog $build/synth.v
link_design sutlej_mdr
read_sdc $flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# every flop counted as its scan twin
proc cell_area {master} {
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set master [$::db findMaster SDFHx${size}_$suffix]
  }
  master_area $master
}

# cells of the top, memories and block instances
set top_area 0.0
set memory_area 0.0
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "mdr_lane_back"} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    set memory_area [expr {$memory_area + [master_area $master]}]
  } else {
    set top_area [expr {$top_area + [cell_area $master]}]
  }
}
if {[llength $lanes] != 2} {
  error "expected 2 instances of mdr_lane_back, found [llength $lanes]"
}

# cells of one block, from its synthesized netlist
set netlist [open $::env(BLOCK_NETLIST)]
set block_area 0.0
set block_cells 0
foreach line [split [read $netlist] \n] {
  if {![regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> name]} continue
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "$::env(BLOCK_NETLIST): no cell $name in the kit"
  }
  set block_area [expr {$block_area + [cell_area $master]}]
  incr block_cells
}
close $netlist
if {$block_cells == 0} {
  error "$::env(BLOCK_NETLIST): no cells read"
}

# L outline at 64% utilization
# The sum counts the top's cells, both blocks as standard cells, the memories and the taps, whose
# area follows the core's. Height is solved for with W = 1.6 H and a notch of 0.4 W x 0.35 H at the
# top right, then each side is rounded to its grid.
set margin 1.08
set site 0.054
set row 0.27
set target 0.64
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_R]]
set fixed_area [expr {$top_area + 2 * $block_area + $memory_area}]

proc core_area {width height} {
  expr {($width - 2 * $::margin) * ($height - 2 * $::margin) - 0.4 * $width * 0.35 * $height}
}
proc tap_total {width height} {
  expr {[core_area $width $height] / $::row * (1.0 / 50 + 2.0 / $width) * $::tap_area}
}
set low 50.0
set high 1000.0
while {$high - $low > 1e-6} {
  set height [expr {($low + $high) / 2}]
  set width [expr {1.6 * $height}]
  if {$fixed_area + [tap_total $width $height] > $target * [core_area $width $height]} {
    set low $height
  } else {
    set high $height
  }
}
set exact_height $high
set exact_width [expr {1.6 * $exact_height}]
set height [expr {round($exact_height / $row) * $row}]
set width [expr {round($exact_width / $site) * $site}]
set core_area [core_area $width $height]
set tap_total [tap_total $width $height]
set notch_x [expr {round(0.6 * $width / $site) * $site}]
set notch_y [expr {round(0.65 * $height / $row) * $row}]
set inner [expr {$width - $margin}]
set top [expr {$height - $margin}]
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin $margin $inner $margin $inner [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] $top $margin $top]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# column-sum memories
# Four mirrored pairs along the bottom edge in die order, pins facing the channel inside each pair.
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

# lane blocks, stacked against the short leg's right core edge
# lane[1] sits lowest, above a strip for the output stage along the bottom edge, and lane[0]
# above it. Both keep a halo that no top cell may enter. The block's pins lie on the 48 nm M4 and
# M5 tracks counted from its own origin, so the origin must also lie on the top's tracks: x on
# 0.432 um, the common step of sites and M5 tracks, rounded left, and y on 2.16 um, that of rows
# and M4 tracks, rounded up. Off the tracks the router finds no access to any of its pins.
set output_strip 5.0
set lane_gap 2.16
set lane_step_x 0.432
set lane_step_y 2.16
set lane_master [$db findMaster mdr_lane_back]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lane_x [expr {$inner - $halo - $lane_width}]
set lane_x [expr {floor($lane_x / $lane_step_x + 1e-6) * $lane_step_x}]
set lane_y [expr {ceil(($margin + $output_strip + $halo) / $lane_step_y - 1e-6) * $lane_step_y}]
set lanes [lsort -command {apply {{a b} {
  regexp {^lane\D*(\d+)} [$a getName] -> first
  regexp {^lane\D*(\d+)} [$b getName] -> second
  expr {$second - $first}
}}} $lanes]
set lane_boxes {}
foreach inst $lanes {
  $inst setOrient R0
  $inst setOrigin [expr {round($lane_x * $dbu)}] [expr {round($lane_y * $dbu)}]
  lappend lane_boxes [list [$inst getName] $lane_x $lane_y [expr {$lane_x + $lane_width}] [expr {$lane_y + $lane_height}]]
  set lane_y [expr {$lane_y + $lane_height + $lane_gap}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
foreach box $lane_boxes {
  lassign $box name left bottom right upper
  set corners [lmap value [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$upper + $halo}]] {
    expr {round($value * $dbu)}
  }]
  odb::dbBlockage_create $block {*}$corners
}
set short_leg [list $column_row_end $margin $inner [expr {$notch_y - $margin}]]
set lane_top [expr {[lindex $lane_boxes end 4] + $halo}]
if {$lane_top > [lindex $short_leg 3] + 1e-6} {
  error [format "the upper block's halo ends at %.3f um, above the short leg's core (%.3f um)" $lane_top [lindex $short_leg 3]]
}
set west_channel [expr {$lane_x - $halo - ($column_row_end + $halo)}]

set report [open $build/floorplan.rpt w]
puts $report [format "top cells after scan %.1f um2" $top_area]
puts $report [format "block cells after scan %.1f um2 (%d cells in %s), two blocks %.1f um2" \
  $block_area $block_cells $::env(BLOCK_NETLIST) [expr {2 * $block_area}]]
puts $report [format "memories %.1f um2" $memory_area]
puts $report [format "taps about %.1f um2" $tap_total]
puts $report [format "solved height %.3f um, width %.3f um" $exact_height $exact_width]
puts $report [format "outline %.3f x %.3f um, notch corner at %.3f %.3f" $width $height $notch_x $notch_y]
puts $report [format "core over the L %.1f um2" $core_area]
puts $report [format "utilization over the L %.1f%%" [expr {100.0 * ($fixed_area + $tap_total) / $core_area}]]
foreach box $lane_boxes {
  puts $report [format "block %s at %.3f %.3f to %.3f %.3f" {*}$box]
}
puts $report [format "short leg core %.3f x %.3f um" [expr {[lindex $short_leg 2] - [lindex $short_leg 0]}] \
  [expr {[lindex $short_leg 3] - [lindex $short_leg 1]}]]
puts $report [format "channel between the column row's halo and the blocks' halo %.3f um" $west_channel]
close $report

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

source flow/twolane/power_grid.tcl

source flow/scan_replace.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
