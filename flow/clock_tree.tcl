source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/placed.odb
read_sdc constraints/flow.sdc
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
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend memory_clocks $pin
  $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# memories onto the register tree
# Each memory takes a buffer of its own, placed beside the nearest tree buffer that no clock gate
# drives. Its clock then comes ahead of the registers around it, which spares hold buffers at the
# memory inputs, and the long wire to the memory hangs on its own buffer, not on the leaf net of
# the registers, whose clock slew it would spoil.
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
  lappend free_buffers [list $x $y $net]
}
set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach pin $memory_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach candidate $free_buffers {
    lassign $candidate x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $candidate
    }
  }
  lassign $best x y net
  set buffer [odb::dbInst_create $block $memory_buffer memory_clock_buffer_$index]
  set memory_net [odb::dbNet_create $block memory_clock_$index]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $memory_net
  $pin connect $memory_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "[[$pin getInst] getName] clock on [$net getName] through [$buffer getName], [format %.1f [expr {$best_distance / 1000.0}]] um"
  incr index
}
global_connect

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew > $build/clock_tree.rpt
report_clock_latency >> $build/clock_tree.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/clock_tree_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $build/clock_tree_paths.rpt
report_wns > $build/clock_tree_timing.rpt
report_tns >> $build/clock_tree_timing.rpt
report_worst_slack -min >> $build/clock_tree_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/clock_tree_timing.rpt

write_db $build/clock_tree.odb
write_def $build/clock_tree.def
