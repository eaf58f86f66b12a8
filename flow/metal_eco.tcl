source flow/libraries.tcl
set build $::env(BUILD_DIR)
set eco $::env(ECO_DIR)
read_db $build/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set rules $platform/rcx_patterns.rules
set report [open $eco/metal_eco.rpt w]

# slack of the block and of the parser's floor registers, one line each
proc report_slack {report step} {
  set endpoints {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^input_stage\.parser\.(staged\\\[3\\\]|staged_floor|noise_floor)} [$inst getName]]} {
      lappend endpoints [sta::db_to_sta_pin [$inst findITerm D]]
    }
  }
  set setup 1e30
  set hold 1e30
  foreach pin $endpoints {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts $report [format "%-7s block setup %7.2f ps  hold %7.2f ps  floor registers (%d) setup %7.2f ps  hold %7.2f ps" \
    $step [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [llength $endpoints] $setup $hold]
  flush $report
}

extract_parasitics -ext_model_file $rules
write_spef $eco/release_1_0.spef
read_spef $eco/release_1_0.spef
report_slack $report before

# release 1.1: a FLOOR write of 0 is ignored
# The zero test of the value field is made on the input port, one cycle ahead, into two spare
# flops that load with the beat registers (one per byte of the field). A sixteen-input test after
# the beat registers would sit on the floor write decode, whose path to the floor shadow registers
# has about 30 ps to spare, and spare cells 40 to 60 um apart cost 60 to 110 ps a level. The input
# port has about 170 ps to spare at the beat registers. The two flags then take the address-bit-1
# input of the decode's AND5, which arrives about 120 ps before its beat-type input, through two
# NOR gates, so that every user of the decode sees the new floor write.

# nets and pins of release 1.0 at which the change is made (make metal-eco-derive lists the
# registers whose next state changes)
set decode_input [[$block findInst _109255_] findITerm A]
set address_bit_1 [[[$block findInst _099688_] findITerm Y] getNet]
set beat_load [$block findNet net5297]
set beat_clock_enable [[[$block findInst input_stage.gate.icg] findITerm ENA] getNet]
set store_one [[$block findInst _125405_] findITerm A3]
set merged_floor_0 [[[$block findInst {input_stage.parser.staged_floor[0]$_DFF_P_}] findITerm D] getNet]
foreach object [list $decode_input $address_bit_1 $beat_load $beat_clock_enable $store_one $merged_floor_0] {
  if {$object eq "NULL"} {
    error "a net or pin of the change is missing"
  }
}

# value bits after their input buffers
proc port_bit {bit} {
  set net [[[ord::get_db_block] findBTerm "s_axis_tdata\[$bit\]"] getNet]
  foreach term [$net getITerms] {
    return [[[$term getInst] findITerm Y] getNet]
  }
  error "s_axis_tdata\[$bit\] has no input buffer"
}

# the gates, as name, kind and inputs
set gates {}
lappend gates [list load_enable_inverted nand [list [list net [$beat_clock_enable getName]] [list net [$beat_load getName]]]]
lappend gates [list load_enable inverter [list [list gate load_enable_inverted]]]
foreach byte {0 1} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set bit [expr {16 + 8 * $byte + 2 * $pair}]
    lappend gates [list zero_${byte}_nor2_$pair nor \
      [list [list net [[port_bit $bit] getName]] [list net [[port_bit [expr {$bit + 1}]] getName]]]]
  }
  foreach quad {0 1} {
    lappend gates [list zero_${byte}_or4_$quad nand \
      [list [list gate zero_${byte}_nor2_[expr {2 * $quad}]] [list gate zero_${byte}_nor2_[expr {2 * $quad + 1}]]]]
  }
  lappend gates [list zero_${byte}_next nor [list [list gate zero_${byte}_or4_0] [list gate zero_${byte}_or4_1]]]
  lappend gates [list zero_${byte}_mux mux [list [list gate load_enable] [list gate zero_${byte}_next] \
    [list gate load_enable_inverted] [list gate zero_${byte}_held]]]
  lappend gates [list zero_${byte} flop [list [list gate zero_${byte}_mux]]]
  lappend gates [list zero_${byte}_held inverter [list [list gate zero_$byte]]]
}
lappend gates [list value_zero nor [list [list gate zero_0] [list gate zero_1]]]
lappend gates [list floor_address nor [list [list gate value_zero] [list net [$address_bit_1 getName]]]]

# placed from the decode back to the ports, so that the decode side, which has the least
# slack, gets the spares nearest the decode
set placement_order {
  floor_address value_zero zero_0 zero_1 zero_0_held zero_1_held zero_0_mux zero_1_mux
  load_enable load_enable_inverted zero_0_next zero_1_next
  zero_0_or4_0 zero_0_or4_1 zero_1_or4_0 zero_1_or4_1
  zero_0_nor2_0 zero_0_nor2_1 zero_0_nor2_2 zero_0_nor2_3 zero_1_nor2_0 zero_1_nor2_1 zero_1_nor2_2 zero_1_nor2_3
}
set fixed_points [dict create floor_address [list [$decode_input getInst]]]

# spare groups
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\w+_g\d+)_(nand|nor|inverter|mux|buffer|flop)(_\d)?$} [$inst getName] -> group kind]} continue
  dict lappend groups $kind $inst
}

# each gate on the free spare of its kind nearest its placed neighbours
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set kinds [dict create]
set neighbours [dict create]
foreach gate $gates {
  lassign $gate name kind inputs
  dict set kinds $name $kind
  foreach input $inputs {
    lassign $input type reference
    dict lappend neighbours $name $input
    if {$type eq "gate"} {
      dict lappend neighbours $reference [list gate $name]
    }
  }
}

set placed [dict create]
set used {}
foreach name $placement_order {
  set kind [dict get $kinds $name]
  set points {}
  if {[dict exists $fixed_points $name]} {
    foreach inst [dict get $fixed_points $name] {
      lappend points [location $inst]
    }
  }
  foreach neighbour [dict get $neighbours $name] {
    lassign $neighbour type reference
    switch $type {
      gate {
        if {[dict exists $placed $reference]} {
          lappend points [location [dict get $placed $reference]]
        }
      }
      net {
        set driver [[$block findNet $reference] getFirstOutput]
        lappend points [location [$driver getInst]]
      }
    }
  }
  set best ""
  set best_distance 1e30
  foreach inst [dict get $groups $kind] {
    if {[lsearch -exact $used $inst] >= 0} continue
    lassign [location $inst] cx cy
    set distance 0.0
    foreach point $points {
      lassign $point px py
      set distance [expr {$distance + abs($px - $cx) + abs($py - $cy)}]
    }
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free $kind spare for $name"
  }
  lappend used $best
  dict set placed $name $best
}
if {[dict size $placed] != [llength $gates]} {
  error "the placement order leaves out gates"
}

# connections
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# spares are kept from repair by dont_touch, which also bars new connections until it is lifted
set pins {nand {A B} nor {A B} inverter A buffer A mux {A1 A2 B1 B2} flop D}
set outputs {nand Y nor Y inverter Y buffer Y mux Y flop QN}
set held [dict create]
foreach gate $gates {
  lassign $gate name kind inputs
  set inst [dict get $placed $name]
  dict set held $name [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set output [odb::dbNet_create $block eco_$name]
  [$inst findITerm [dict get $outputs $kind]] connect $output
  touch $output
}
foreach gate $gates {
  lassign $gate name kind inputs
  set inst [dict get $placed $name]
  foreach input $inputs pin [dict get $pins $kind] {
    lassign $input type reference
    switch $type {
      gate { set net [$block findNet eco_$reference] }
      net { set net [$block findNet $reference] }
    }
    set term [$inst findITerm $pin]
    set tied [$term getNet]
    touch $tied
    $tied setDoNotTouch 0
    $term disconnect
    $tied setDoNotTouch 1
    $term connect $net
    touch $net
  }
}

# the decode's address-bit-1 input takes the new gate
touch [$decode_input getNet]
$decode_input disconnect
$decode_input connect [$block findNet eco_floor_address]

# bit 0 of the floor no longer ORs in "all other bits zero": the gate that loads it takes the
# merged bit 0 that staged_floor[0] loads
touch [$store_one getNet]
$store_one disconnect
$store_one connect $merged_floor_0
touch $merged_floor_0
dict for {name inst} $placed {
  $inst setDoNotTouch [dict get $held $name]
}


# wires of the touched nets only, by the detailed router
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $eco/metal_eco_drc.rpt -droute_end_iter 64 -verbose 0

# spares used and left, new wire
puts $report "nets touched [dict size $touched], wires taken up $rewired"
set groups_used [lsort -unique [lmap {name inst} $placed {regsub {_(nand|nor|inverter|mux|buffer|flop)(_\d)?$} [$inst getName] {}}]]
puts $report "spare groups used: [llength $groups_used] ($groups_used)"
foreach gate $gates {
  set name [lindex $gate 0]
  set inst [dict get $placed $name]
  lassign [$inst getLocation] left bottom
  set wire [[$block findNet eco_$name] getWire]
  puts $report [format "gate %-22s %-36s at %7.2f %7.2f um  output wire %6.1f um" $name [$inst getName] \
    [expr {$left / double($units)}] [expr {$bottom / double($units)}] [expr {[$wire getLength] / double($units)}]]
}
set length 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {$length + [$wire getLength]}]
  }
}
puts $report [format "wire of the touched nets %.1f um" [expr {$length / double($units)}]]
set left [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\w+_g\d+_(nand|nor|inverter|mux|buffer|flop|tie)(_\d)?$} [$inst getName] -> kind]} continue
  if {$kind eq "tie"} continue
  set free 1
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict incr left $kind
  }
}
puts $report "spares left: $left"

# timing on the new wires
extract_parasitics -ext_model_file $rules
write_spef $eco/metal_eco.spef
read_spef $eco/metal_eco.spef
report_slack $report after
report_wns > $eco/metal_eco_timing.rpt
report_tns >> $eco/metal_eco_timing.rpt
report_worst_slack -min >> $eco/metal_eco_timing.rpt
report_checks -path_delay max -through [get_nets eco_floor_address] -format full > $eco/metal_eco_paths.rpt
report_checks -path_delay min -through [get_nets eco_floor_address] -format full >> $eco/metal_eco_paths.rpt
report_checks -path_delay max -group_path_count 5 -format full >> $eco/metal_eco_paths.rpt
close $report

write_db $eco/final.odb
write_def $eco/final.def
write_verilog $eco/final.v

set build $eco
set stage metal_eco
source flow/checks.tcl
