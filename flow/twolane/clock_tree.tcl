source flow/twolane/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/placed.odb
read_sdc $flow_sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# repair may take flops to LVT but never to SLVT, which leaks most and eats hold margin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}
set_dont_use {SDFH*_ASAP7_75t_SL}

set db [ord::get_db]
set block [ord::get_db_block]

# clock wires are estimated on M5, where the tree runs, in place of the platform's mean
set_wire_rc -clock -layer M5

# memories off the tree while it is built
# The builder would give them a macro tree of their own, apart from the registers they talk to.
# The lane blocks stay on it, and the builder clocks each block's pin early by the insertion
# delay of the block's own tree, which its Liberty view gives.
set memory_clocks {}
set lane_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq "mdr_lane_back"} {
    lappend lane_clocks [$inst getName]/clk
    continue
  }
  set pin [$inst findITerm clk]
  lappend memory_clocks $pin
  $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# memories onto the register tree, each at its kind's lead on the register mean
# Each memory takes a BUFx16f beside the ungated tree buffer that it taps, which keeps the long wire
# off the tree, and another beside its clock pin, which keeps the edge there sharp. The tap is the
# tree net whose arrival, plus the delay of that pair, lands nearest the target. A BUFx4 and BUFx8
# pair took about 115 ps over the 95 um to a line memory, more than the earliest tree net near the
# top edge leaves for it, and those memories came 15 to 20 ps late.
source flow/memory_clocks.tcl
lassign [read_memory_clock_targets [flow_setting MEMORY_CLOCK_TARGETS flow/memory_clock_targets.txt]] kinds

set free_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set gated 0
  set upstream $driver
  while {$upstream ne "NULL"} {
    set cell [$upstream getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gated 1
      break
    }
    set input [lindex [lmap term [$cell getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set upstream [[$input getNet] getFirstOutput]
  }
  if {$gated} continue
  lassign [$driver getAvgXY] found x y
  lappend free_buffers [list $x $y $net [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reference [mean_clock_arrival clk slow]
set tap_arrivals {}

# The pair's delay is taken as an offset plus 0.5 ps/um of wire, and each um also costs 0.1 ps in
# the choice, so that a near tap wins among equals. Taps are sought up to 130 um away, because the
# tree nets near the line memories on the top edge all come too late for them.
proc pick_tap {pin_x pin_y target offset tried} {
  global free_buffers tap_arrivals
  set best ""
  set best_cost 1e18
  foreach candidate $free_buffers {
    lassign $candidate x y net driver
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    if {$distance > 130 || [dict exists $tried $net]} continue
    if {![dict exists $tap_arrivals $net]} {
      dict set tap_arrivals $net [mid_arrival $driver slow]
    }
    set cost [expr {abs([dict get $tap_arrivals $net] + $offset + 0.5 * $distance - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $x $y $distance]
    }
  }
  return $best
}

set tap_master [$db findMaster BUFx16f_ASAP7_75t_L]
set memory_master [$db findMaster BUFx16f_ASAP7_75t_L]
set index 0
foreach pin $memory_clocks {
  set inst [$pin getInst]
  set kind [[$inst getMaster] getName]
  if {![dict exists $kinds $kind]} {
    error "no clock target for [$inst getName] ($kind)"
  }
  set target($index) [expr {$reference - [dict get $kinds $kind lead]}]
  set offset($index) 60.0
  set tap($index) ""
  set sink($index) [get_pins [$inst getName]/clk]

  set tap_buffer($index) [odb::dbInst_create $block $tap_master memory_clock_tap_$index]
  set tap_net [odb::dbNet_create $block memory_clock_feed_$index]
  $tap_net setSigType CLOCK
  [$tap_buffer($index) findITerm Y] connect $tap_net
  $tap_buffer($index) setPlacementStatus PLACED

  # just outside the macro's pin edge, where its halo ends
  set memory_buffer [odb::dbInst_create $block $memory_master memory_clock_buffer_$index]
  set memory_net [odb::dbNet_create $block memory_clock_$index]
  $memory_net setSigType CLOCK
  [$memory_buffer findITerm A] connect $tap_net
  [$memory_buffer findITerm Y] connect $memory_net
  $pin connect $memory_net
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 2000}]
  } else {
    set x [expr {[$box xMax] + 1500}]
  }
  $memory_buffer setLocation $x [expr {int($pin_y)}]
  $memory_buffer setPlacementStatus PLACED
  incr index
}

proc move_tap {index choice} {
  global tap tap_buffer
  set tap($index) $choice
  lassign $choice net tap_x tap_y
  [$tap_buffer($index) findITerm A] disconnect
  [$tap_buffer($index) findITerm A] connect $net
  $tap_buffer($index) setLocation [expr {int($tap_x)}] [expr {int($tap_y)}]
}

# the offset is first guessed, then measured, and a new tap tried until one lands within 3 ps
# The model of the pair's delay misses by up to 25 ps at the longer wires, so each tap is measured,
# never tried twice, and the memory keeps the best one measured. Tree levels near the top edge
# are further apart than the window, so a tap that comes early first slows the buffer at the pin,
# one size at a time, before another tap is tried.
set pin_masters {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}
for {set index 0} {$index < [array size target]} {incr index} {
  set tried($index) {}
  set size($index) 0
  set pin_buffer($index) [$block findInst memory_clock_buffer_$index]
}
for {set pass 0} {$pass < 12} {incr pass} {
  set moved 0
  foreach index [lsort -integer [array names target]] {
    lassign $tap($index) net tap_x tap_y distance
    if {$net ne ""} {
      set error [expr {[mid_arrival $sink($index) slow] - $target($index)}]
      dict set tried($index) [list $net $size($index)] [list [expr {abs($error)}] $tap($index) $size($index)]
      if {abs($error) <= 3.0} continue
      if {$error < 0 && $size($index) < [llength $pin_masters] - 1} {
        incr size($index)
        $pin_buffer($index) swapMaster [$db findMaster [lindex $pin_masters $size($index)]]
        incr moved
        continue
      }
      if {$size($index) == 0} {
        set offset($index) [expr {$error + $target($index) - [dict get $tap_arrivals $net] - 0.5 * $distance}]
      }
    }
    set nets {}
    foreach key [dict keys $tried($index)] {
      dict set nets [lindex $key 0] 1
    }
    lassign [[lindex $memory_clocks $index] getAvgXY] found pin_x pin_y
    set choice [pick_tap $pin_x $pin_y $target($index) $offset($index) $nets]
    if {$choice eq ""} continue
    move_tap $index $choice
    set size($index) 0
    $pin_buffer($index) swapMaster [$db findMaster [lindex $pin_masters 0]]
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
}

set moved 0
foreach index [lsort -integer [array names target]] {
  set error [expr {[mid_arrival $sink($index) slow] - $target($index)}]
  dict set tried($index) [list [lindex $tap($index) 0] $size($index)] [list [expr {abs($error)}] $tap($index) $size($index)]
  lassign [lindex [lsort -real -index 0 [dict values $tried($index)]] 0] best_error best_tap best_size
  if {[lindex $best_tap 0] ne [lindex $tap($index) 0] || $best_size != $size($index)} {
    move_tap $index $best_tap
    set size($index) $best_size
    $pin_buffer($index) swapMaster [$db findMaster [lindex $pin_masters $best_size]]
    incr moved
  }
}
if {$moved} {
  estimate_parasitics -placement
}

foreach index [lsort -integer [array names target]] {
  lassign $tap($index) net tap_x tap_y distance
  puts [format "%s clock on %s through %s and a %s, %.1f um, at %.1f ps for %.1f ps" [[[lindex $memory_clocks $index] getInst] getName] \
    [$net getName] [$tap_buffer($index) getName] [lindex $pin_masters $size($index)] $distance [mid_arrival $sink($index) slow] $target($index)]
}
puts [format "register mean %.1f ps" $reference]
global_connect

# port budgets against the built tree
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup {*}[setup_margin]
# Hold is repaired to 15 ps here, since sign-off read the stream inputs 8 ps worse at FF than the
# flow did after routing (s_axis_tdata[50], -2.8 ps against +5.1 ps), and the later stages repair
# only to 5 ps.
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew > $build/clock_tree.rpt
report_clock_latency >> $build/clock_tree.rpt

# block clock pins against the register mean, less the insertion delay of each block's view
# The view gives the latest path to the block's registers as a table over the slew at its pin.
proc lane_insertion {pin corner} {
  set file [open $::env(BLOCK_LIB_[string toupper $corner])]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "no max_clock_tree_path in the $corner view of the block"
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "no template $template in the $corner view of the block"
  }
  set index [split $index ,]
  set values [split $values ,]
  set slew [get_property $pin slew_max]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
set lane_report [open $build/clock_tree_lanes.rpt w]
foreach {corner} {slow fast} {
  set reference [mean_clock_arrival clk $corner]
  foreach name $lane_clocks {
    set pin [get_pins $name]
    set insertion [lane_insertion $pin $corner]
    set arrival [mid_arrival $pin $corner]
    puts $lane_report [format "%-5s %-18s pin %7.1f ps, view's insertion %6.1f ps, block registers at %7.1f ps, register mean %7.1f ps, offset %6.1f ps" \
      $corner $name $arrival $insertion [expr {$arrival + $insertion}] $reference [expr {$arrival + $insertion - $reference}]]
  }
}
close $lane_report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/clock_tree_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $build/clock_tree_paths.rpt
report_wns > $build/clock_tree_timing.rpt
report_tns >> $build/clock_tree_timing.rpt
report_worst_slack -min >> $build/clock_tree_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/clock_tree_timing.rpt

write_db $build/clock_tree.odb
write_def $build/clock_tree.def
