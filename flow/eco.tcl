source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# repair may take flops to LVT but never to SLVT, which leaks most and eats hold margin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}
set_dont_use {SDFH*_ASAP7_75t_SL}

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# slack and threshold classes, one line a step
proc report_step {report step} {
  set classes [dict create SLVT 0 LVT 0 RVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master]} continue
    switch -regexp $master {
      {_ASAP7_75t_SL$} { dict incr classes SLVT }
      {_ASAP7_75t_L$} { dict incr classes LVT }
      {_ASAP7_75t_R$} { dict incr classes RVT }
    }
  }
  puts $report [format "%-9s setup %7.2f ps  tns %8.2f ps  hold %7.2f ps  %s" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $classes]
  flush $report
}

# timing on the routed wires
extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
read_spef $build/eco.spef
set report [open $build/eco.rpt w]
report_step $report routed

# cells and connections before repair
remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
  regsub {_ASAP7_75t_S?[LR]$} [[$inst getMaster] getName] {} footprint
  dict set cells [$inst getName] [list $footprint [$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [lsort [lmap term [$net getITerms] {
    list [[$term getInst] getName] [[$term getMTerm] getName]
  }]]
}

# memory clock leads on the extracted wires
# The tree stage sets each lead on estimated wires, and memories fed over long taps come out early
# once the wires are extracted. A level that asks for it moves each lead that has left the middle
# third of its band back into it, one buffer size at a time: first the tap buffer that drives the
# long wire, while the slew at the pin buffer stays inside the memory's limit, then the buffer at
# the memory's clock pin, while the slew there stays 15 ps inside it. The repair below then reroutes those nets and mends any hold
# that the move costs.
if {[flow_setting MEMORY_CLOCK_TRIM 0]} {
  source flow/memory_clocks.tcl
  lassign [read_memory_clock_targets [flow_setting MEMORY_CLOCK_TARGETS flow/memory_clock_targets.txt]] kinds
  set reference [mean_clock_arrival clk slow]
  set sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

  proc driver_of {term} {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL" || [lsearch $::sizes [[[$driver getInst] getMaster] getName]] < 0} {
      error "the clock of [[$term getInst] getName] is not driven by a buffer of the trim's list"
    }
    $driver getInst
  }

  # one size step of a buffer, kept only if the slew at the pin it drives stays inside the limit
  proc step_buffer {buffer load direction limit} {
    set from [[$buffer getMaster] getName]
    set index [expr {[lsearch $::sizes $from] + $direction}]
    if {$index < 0 || $index >= [llength $::sizes]} {
      return 0
    }
    replace_cell [sta::db_to_sta_inst $buffer] [sta::find_liberty_cell [lindex $::sizes $index]]
    if {[get_property $load slew_max] > $limit} {
      replace_cell [sta::db_to_sta_inst $buffer] [sta::find_liberty_cell $from]
      return 0
    }
    return 1
  }

  foreach inst [memory_instances $block] {
    set kind [dict get $kinds [[$inst getMaster] getName]]
    set band [expr {[dict get $kind tolerance] / 3.0}]
    set tap_limit [dict get $kind slew]
    set pin_limit [expr {$tap_limit - 15.0}]
    set pin [get_pins [$inst getName]/clk]
    set pin_buffer [driver_of [$inst findITerm clk]]
    set tap_buffer [driver_of [$pin_buffer findITerm A]]
    set tap_load [get_pins [$pin_buffer getName]/A]
    set first [expr {$reference - [mid_arrival $pin slow]}]
    set sizes_before "[[$tap_buffer getMaster] getName] [[$pin_buffer getMaster] getName]"
    while {1} {
      set lead [expr {$reference - [mid_arrival $pin slow]}]
      if {$lead > [dict get $kind lead] + $band} {
        set direction -1
        set order [list $tap_buffer $tap_load $tap_limit $pin_buffer $pin $pin_limit]
      } elseif {$lead < [dict get $kind lead] - $band} {
        set direction 1
        set order [list $pin_buffer $pin $pin_limit $tap_buffer $tap_load $tap_limit]
      } else {
        break
      }
      lassign $order first_buffer first_load first_limit second_buffer second_load second_limit
      if {![step_buffer $first_buffer $first_load $direction $first_limit]
          && ![step_buffer $second_buffer $second_load $direction $second_limit]} {
        break
      }
    }
    puts $report [format "memory    %s lead %.1f to %.1f ps, tap and pin buffers %s to %s %s" \
      [string map {\\ {}} [$inst getName]] $first [expr {$reference - [mid_arrival $pin slow]}] $sizes_before \
      [[$tap_buffer getMaster] getName] [[$pin_buffer getMaster] getName]]
  }
  flush $report
}

# last setup and hold violations
# Hold is repaired only where an end misses the margin, because the repair also pads the ends that
# meet it narrowly, which added 1,142 buffers to a routed design that met hold.
set hold_margin 5.0
global_route -start_incremental
repair_timing -setup -setup_margin 0
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement

# wires of the nets whose cells moved, changed size or changed connections
# A change of threshold keeps the footprint and the pins, so it keeps the wires too.
set touched [dict create]
foreach inst [$block getInsts] {
  regsub {_ASAP7_75t_S?[LR]$} [[$inst getMaster] getName] {} footprint
  set now [list $footprint [$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set now [lsort [lmap term [$net getITerms] {
    list [[$term getInst] getName] [[$term getMTerm] getName]
  }]]
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne $now} {
    dict set touched $name $net
  }
}
set rewired 0
dict for {name net} $touched {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts $report "repair    [dict size $touched] nets touched, $rewired wires taken up to be routed again"
flush $report

global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 0
extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_step $report repaired

# threshold voltage recovery
# Each pass moves every cell with enough setup slack one step toward RVT on its own footprint (SLVT
# to LVT, LVT to RVT) and takes back the cells that end under either margin. An RVT flop can need
# more hold time than its LVT twin, so hold is watched too. Clock tree cells stay as built, since
# hold was repaired against their skew.
set setup_margin 15.0
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![regexp {_ASAP7_75t_S?L$} [[$inst getMaster] getName]]} continue
  set clock 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    lappend candidates $inst
  }
}

proc cell_slack {inst min_max} {
  set worst 1e30
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || !([$term isInputSignal] || [$term isOutputSignal])} continue
    set slack [get_property [sta::db_to_sta_pin $term] slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_threshold {inst master} {
  replace_cell [sta::db_to_sta_inst $inst] [sta::find_liberty_cell $master]
}

foreach threshold [list 150 100 70 50 35 25 $setup_margin] {
  set moved {}
  foreach inst $candidates {
    set master [[$inst getMaster] getName]
    if {[string match *_R $master] || [cell_slack $inst max] < $threshold} continue
    if {[cell_slack $inst min] < $hold_margin} continue
    set next [regsub {_SL$} $master _L]
    if {$next eq $master} {
      set next [regsub {_L$} $master _R]
    }
    swap_threshold $inst $next
    lappend moved [list $inst $master]
  }
  set taken_back 0
  while {1} {
    set kept {}
    set back {}
    foreach entry $moved {
      set inst [lindex $entry 0]
      if {[cell_slack $inst max] < $setup_margin || [cell_slack $inst min] < $hold_margin} {
        lappend back $entry
      } else {
        lappend kept $entry
      }
    }
    if {![llength $back]} break
    foreach entry $back {
      swap_threshold {*}$entry
    }
    incr taken_back [llength $back]
    set moved $kept
  }
  puts $report [format "recovery  above %3.0f ps: %5d cells moved, %5d of them taken back" \
    $threshold [expr {[llength $moved] + $taken_back}] $taken_back]
}

# fill, without decap cells, which can break spacing to wires laid before them
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
report_step $report final
close $report

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# timing and checks for the gate
report_wns > $build/eco_timing.rpt
report_tns >> $build/eco_timing.rpt
report_worst_slack -max >> $build/eco_timing.rpt
report_worst_slack -min >> $build/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/eco_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 >> $build/eco_paths.rpt

set stage eco
source flow/checks.tcl
