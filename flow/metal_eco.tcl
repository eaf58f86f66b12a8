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
# A sixteen-input zero test after the beat registers would sit on the floor write decode, whose
# path to the floor shadow registers has about 30 ps to spare, while spare cells 40 to 60 um apart
# cost 60 to 110 ps a level. The test is therefore made on the input port one cycle ahead, where
# the beat registers have about 170 ps to spare: four flags, one per nibble of the value field,
# each built inside one spare group (two NOR, a NAND, the AO22 as the load mux, the flop, an
# inverter for the held value and the buffer for the long wire to the decode). The flags enter
# the decode's AND5 at its address-bit-1 input, which arrives about 120 ps before its beat-type
# input, through a NAND pair and the AO22 of the group nearest the decode.

# release 1.0 cells and nets of the change (make metal-eco-derive lists the registers whose next
# state changes), found from named registers through known pins
proc named_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "no net at [$inst getName]/$pin"
  }
  return [$term getNet]
}

# the one cell that drives a net, which must be the given master through the given pin
proc driver {net master pin what} {
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers $term
    }
  }
  if {[llength $drivers] != 1} {
    error "$what: expected one $master driving [$net getName] from $pin, found [llength $drivers] drivers"
  }
  set term [lindex $drivers 0]
  set inst [$term getInst]
  set found "[[$inst getMaster] getName] pin [[$term getMTerm] getName]"
  if {$found ne "$master pin $pin"} {
    error "$what: expected $master pin $pin driving [$net getName], found $found ([$inst getName])"
  }
  return $inst
}

proc beat_register {bit} {
  return [named_inst "input_stage.beat_data\[$bit\]\$_DFFE_PP_"]
}

# decode of the FLOOR address, the AND5 at the load pin of staged_floor[15]'s mux
set staged_floor_mux [driver [pin_net [named_inst {input_stage.parser.staged_floor[15]$_DFF_P_}] D] \
  AO32x1_ASAP7_75t_R Y "staged_floor\[15\] mux"]
set decode [driver [pin_net $staged_floor_mux B1] AND5x1_ASAP7_75t_SL Y "floor write decode"]
set address_net [pin_net $decode A]
set address_register [driver $address_net SDFHx1_ASAP7_75t_R QN "floor write decode address bit 1"]
if {$address_register ne [beat_register 1]} {
  error "floor write decode: expected beat_data\[1\] QN at pin A, found [$address_register getName]"
}
set decode_input [$decode findITerm A]
set address_bit_1_low [$address_net getName]

# load of the beat registers, at the load mux behind beat_data[16]'s hold buffers
set term [[pin_net [beat_register 16] D] getFirstOutput]
while {$term ne "NULL" && [string match BUF* [[[$term getInst] getMaster] getName]]} {
  set term [[pin_net [$term getInst] A] getFirstOutput]
}
if {$term eq "NULL"} {
  error "beat_data\[16\] load mux: expected AO32x1_ASAP7_75t_R behind the hold buffers, found none"
}
set beat_mux [driver [$term getNet] AO32x1_ASAP7_75t_R Y "beat_data\[16\] load mux"]
set beat_load [pin_net $beat_mux B2]
driver $beat_load INVx2_ASAP7_75t_R Y "beat load"

set beat_clock_enable [pin_net [named_inst input_stage.gate.icg] ENA]

# load mux of noise_floor[0], whose A3 takes the old "all other bits zero" term
set noise_floor_mux [driver [pin_net [named_inst {input_stage.parser.noise_floor[0]$_DFFE_PP_}] D] \
  AO32x1_ASAP7_75t_L Y "noise_floor\[0\] mux"]
driver [pin_net $noise_floor_mux A3] OAI21x1_ASAP7_75t_R Y "noise_floor\[0\] zero term"
set store_one [$noise_floor_mux findITerm A3]

set merged_floor_0 [pin_net [named_inst {input_stage.parser.staged_floor[0]$_DFF_P_}] D]

# hold term of the floor shadow registers and the inverter that makes their load term
set floor_hold [pin_net $noise_floor_mux B1]
driver $floor_hold AO32x1_ASAP7_75t_R Y "floor hold term"
set floor_load_inverter [driver [pin_net $noise_floor_mux A2] INVx1_ASAP7_75t_L Y "floor load term"]
if {[pin_net $floor_load_inverter A] ne $floor_hold} {
  error "floor load term: expected its inverter to take the hold term [$floor_hold getName]"
}

# the gates, as name, kind and inputs
# The value bits are taken at the D pins of their beat registers, after the load mux and the hold
# buffers. The flags load only when the beat registers do, so the muxed value is the port's value.
set gates {}
foreach nibble {0 1 2 3} {
  set bit [expr {16 + 4 * $nibble}]
  foreach pair {0 1} {
    set low [[[beat_register [expr {$bit + 2 * $pair}]] findITerm D] getNet]
    set high [[[beat_register [expr {$bit + 2 * $pair + 1}]] findITerm D] getNet]
    lappend gates [list nonzero_${nibble}_nor_$pair nor [list [list net [$low getName]] [list net [$high getName]]]]
  }
  lappend gates [list nonzero_${nibble}_next nand [list [list gate nonzero_${nibble}_nor_0] [list gate nonzero_${nibble}_nor_1]]]
  lappend gates [list nonzero_${nibble}_load_inverted nand [list [list net [$beat_clock_enable getName]] [list net [$beat_load getName]]]]
  lappend gates [list nonzero_${nibble}_load inverter [list [list gate nonzero_${nibble}_load_inverted]]]
  lappend gates [list nonzero_${nibble}_mux mux [list [list gate nonzero_${nibble}_load] [list gate nonzero_${nibble}_next] \
    [list gate nonzero_${nibble}_load_inverted] [list gate nonzero_${nibble}_held]]]
  lappend gates [list nonzero_$nibble flop [list [list gate nonzero_${nibble}_mux]]]
  lappend gates [list nonzero_${nibble}_held inverter [list [list gate nonzero_$nibble]]]
  lappend gates [list nonzero_${nibble}_zero buffer [list [list gate nonzero_$nibble]]]
}
lappend gates [list nonzero_low nand [list [list gate nonzero_0_zero] [list gate nonzero_1_zero]]]
lappend gates [list nonzero_high nand [list [list gate nonzero_2_zero] [list gate nonzero_3_zero]]]
lappend gates [list floor_hold buffer [list [list net [$floor_hold getName]]]]
lappend gates [list floor_address mux [list [list net $address_bit_1_low] [list gate nonzero_low] \
  [list net $address_bit_1_low] [list gate nonzero_high]]]

# spare groups and their free cells
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\w+_g\d+)_(nand|nor|inverter|mux|buffer|flop)(_\d)?$} [$inst getName] -> group kind]} continue
  dict lappend free $group $kind $inst
}

# the group nearest the given cells that holds the given gates, which are then taken from it
proc take_group {names near} {
  global free gates placed
  set kinds [dict create]
  foreach gate $gates {
    dict set kinds [lindex $gate 0] [lindex $gate 1]
  }
  set best ""
  set best_distance 1e30
  dict for {group cells} $free {
    set count [dict create]
    foreach {kind inst} $cells {
      dict incr count $kind
    }
    set enough 1
    foreach name $names {
      dict incr count [dict get $kinds $name] -1
    }
    dict for {kind left} $count {
      if {$left < 0} {
        set enough 0
      }
    }
    if {!$enough} continue
    lassign [location [lindex $cells 1]] gx gy
    set distance 0.0
    foreach inst $near {
      lassign [location $inst] px py
      set distance [expr {$distance + abs($px - $gx) + abs($py - $gy)}]
    }
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare group holds $names"
  }
  set cells [dict get $free $best]
  foreach name $names {
    set kind [dict get $kinds $name]
    set index [lsearch -exact $cells $kind]
    dict set placed $name [lindex $cells [expr {$index + 1}]]
    set cells [lreplace $cells $index [expr {$index + 1}]]
  }
  dict set free $best $cells
}

# the decode's gates first, since that side has the least slack, then one group a flag, nearest
# the drivers of its four value bits, then the buffer of the hold term nearest its loads
set placed [dict create]
take_group {floor_address nonzero_low nonzero_high} [list [$decode_input getInst]]
foreach nibble {0 1 2 3} {
  set buffers {}
  for {set bit [expr {16 + 4 * $nibble}]} {$bit < 20 + 4 * $nibble} {incr bit} {
    lappend buffers [[[[[beat_register $bit] findITerm D] getNet] getFirstOutput] getInst]
  }
  take_group [list nonzero_${nibble}_nor_0 nonzero_${nibble}_nor_1 nonzero_${nibble}_next nonzero_${nibble}_mux \
    nonzero_$nibble nonzero_${nibble}_held nonzero_${nibble}_load_inverted nonzero_${nibble}_load] $buffers
}
set hold_loads {}
foreach term [$floor_hold getITerms] {
  if {![$term isOutputSignal] && [$term getInst] ne $floor_load_inverter} {
    lappend hold_loads [$term getInst]
  }
}
take_group {floor_hold} $hold_loads

# each flag's wire to the decode gets its own group's buffer, where the hold term left it one
foreach nibble {0 1 2 3} {
  set flop [dict get $placed nonzero_$nibble]
  regexp {^(spare_\w+_g\d+)_flop$} [$flop getName] -> group
  set cells [dict get $free $group]
  set index [lsearch -exact $cells buffer]
  if {$index >= 0} {
    dict set placed nonzero_${nibble}_zero [lindex $cells [expr {$index + 1}]]
    dict set free $group [lreplace $cells $index [expr {$index + 1}]]
  } else {
    set gates [lsearch -all -inline -not -index 0 $gates nonzero_${nibble}_zero]
    set gates [string map [list "gate nonzero_${nibble}_zero" "gate nonzero_$nibble"] $gates]
  }
}
if {[dict size $placed] != [llength $gates]} {
  error "gates left without a spare"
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

# the hold term of the floor shadow registers moves to a spare buffer, so that the AO32 that
# makes it drives only the inverter of their load term, which is on the critical path
set hold_buffer [dict get $placed floor_hold]
foreach term [$floor_hold getITerms] {
  if {[$term isOutputSignal] || [$term getInst] eq $floor_load_inverter || [$term getInst] eq $hold_buffer} continue
  $term disconnect
  $term connect [$block findNet eco_floor_hold]
}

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
report_checks -path_delay min -group_path_count 5 -format full >> $eco/metal_eco_paths.rpt
close $report

# the flags' registers of the patched RTL, for the equivalence job's copy of the netlist
set names [open $eco/registers.txt w]
foreach nibble {0 1 2 3} {
  puts $names "[[dict get $placed nonzero_$nibble] getName] input_stage.beat_value_nonzero\[$nibble\]\$_DFFE_PP_"
}
close $names

write_db $eco/final.odb
write_def $eco/final.def
write_verilog $eco/final.v

set build $eco
set stage metal_eco
source flow/checks.tcl
