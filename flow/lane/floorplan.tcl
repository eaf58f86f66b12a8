source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_verilog $build/synth.v
link_design mdr_lane_back
read_sdc $flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline, 2080 sites by 216 rows
set site 0.054
set row 0.27
set margin 0.54
set width [expr {2080 * $site}]
set height [expr {216 * $row}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source flow/lane/power_grid.tcl

# pins on the tracks, by port name
# Inputs spread over the whole west edge on M4 with clk in the middle, outputs over the west third
# of the south edge on M5. Output pins keep clear of the M5 straps, which start at the core edge.
proc track {value} {
  expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}
}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name ne "clk"} {
    lappend inputs $name
  }
}
set inputs [lsort -dictionary $inputs]
set inputs [linsert $inputs [expr {[llength $inputs] / 2}] clk]
set first 1.0
set last [expr {$height - 1.0}]
set step [expr {($last - $first) / ([llength $inputs] - 1)}]
set i 0
foreach port $inputs {
  place_pin -pin_name $port -layer M4 -location [list 0 [track [expr {$first + $i * $step}]]] -force_to_die_boundary
  incr i
}

set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
}
set straps [lsort -unique $straps]
set outputs [lsort -dictionary [lmap port [get_ports -filter "direction == output"] {get_name $port}]]
set free {}
for {set x [track 1.0]} {$x < $width / 3.0 - 0.5} {set x [expr {$x + 0.048}]} {
  set clear 1
  foreach strap $straps {
    lassign $strap left right
    if {$x > $left - 0.2 && $x < $right + 0.2} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free $x
  }
}
if {[llength $free] < [llength $outputs]} {
  error "[llength $free] free M5 tracks for [llength $outputs] outputs"
}
set step [expr {double([llength $free] - 1) / ([llength $outputs] - 1)}]
set i 0
foreach port $outputs {
  place_pin -pin_name $port -layer M5 -location [list [lindex $free [expr {round($i * $step)}]] 0] -force_to_die_boundary
  incr i
}

source flow/scan_replace.tcl

# area, every flop counted after scan replacement
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
set report [open $build/floorplan.rpt w]
puts $report [format "outline %.3f x %.3f um, core %.1f um2" $width $height $core_area]
puts $report [format "cells after scan %.1f um2, taps %.1f um2" $cell_area $tap_area]
puts $report [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
close $report

write_db $build/floorplan.odb
write_def $build/floorplan.def
