source flow/libraries.tcl
set base $::env(ECO_DIR)
set eco $::env(ECO2_DIR)
read_db $base/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set rules $platform/rcx_patterns.rules
read_spef $base/metal_eco.spef
set report [open $eco/metal_eco2.rpt w]

# release 1.3: the four flags of the FLOOR write join the scan chains
# Each flag takes the place of a hold buffer's load on a chain of 948 flops: the buffer's output
# net moves from the next flop's SI to the flag's SI, and the chain leaves the flag from its
# hold-loop inverter, whose only other load is the flag's own load mux. No functional net gains a
# pin and no flop's output gains a load, so no functional path changes. The flag's stage does not
# invert, since the inverter undoes the flop's QN.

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

# the one cell that drives a net, which must be one of the given masters through the given pin
proc driver {net masters pin what} {
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers $term
    }
  }
  if {[llength $drivers] != 1} {
    error "$what: expected one of $masters driving [$net getName] from $pin, found [llength $drivers] drivers"
  }
  set term [lindex $drivers 0]
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  if {$master ni $masters || [[$term getMTerm] getName] ne $pin} {
    error "$what: expected $masters pin $pin driving [$net getName], found $master pin [[$term getMTerm] getName] ([$inst getName])"
  }
  return $inst
}

# the loads of a net as instance and pin
proc loads {net} {
  set result {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend result [list [$term getInst] [[$term getMTerm] getName]]
    }
  }
  return $result
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc distance {first second} {
  lassign [location $first] x1 y1
  lassign [location $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# flags, from the floor write decode through the OR of the flags
set staged_floor_mux [driver [pin_net [named_inst {input_stage.parser.staged_floor[15]$_DFF_P_}] D] \
  AO32x1_ASAP7_75t_R Y "staged_floor\[15\] mux"]
set decode [driver [pin_net $staged_floor_mux B1] AND5x1_ASAP7_75t_SL Y "floor write decode"]
set flag_test [driver [pin_net $decode A] AO22x1_ASAP7_75t_R Y "floor write decode address bit 1"]
set flags {}
foreach {pin nibbles} {A2 {0 1} B2 {2 3}} {
  set pair [driver [pin_net $flag_test $pin] NAND2x1_ASAP7_75t_R Y "flags [join $nibbles { and }]"]
  foreach input {A B} nibble $nibbles {
    set net [pin_net $pair $input]
    set source [$net getFirstOutput]
    if {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq "BUFx4_ASAP7_75t_R"} {
      set net [pin_net [$source getInst] A]
    }
    set cell [driver $net SDFHx1_ASAP7_75t_R QN "flag $nibble"]
    lappend flags $nibble $cell
  }
}

# each flag's hold-loop inverter, whose output feeds the flag's own load mux
set inverters [dict create]
dict for {nibble flag} $flags {
  set mux [driver [pin_net $flag D] AO22x1_ASAP7_75t_R Y "flag $nibble load mux"]
  set inverter [driver [pin_net $mux B2] INVx2_ASAP7_75t_R Y "flag $nibble hold loop"]
  if {[pin_net $inverter A] ne [pin_net $flag QN]} {
    error "flag $nibble hold loop: expected [$inverter getName] to take [[$flag getName]]/QN"
  }
  if {[llength [loads [pin_net $inverter Y]]] != 1} {
    error "flag $nibble hold loop: expected [[pin_net $inverter Y] getName] to load the mux alone"
  }
  dict set inverters $nibble $inverter
}

# chains, traced from the scan inputs through buffers and inverters
proc passes {inst} {
  regexp {^(BUF|HB|INV|CKINVDC)} [[$inst getMaster] getName]
}

proc next_scan_input {net depth} {
  set found {}
  if {$depth > 16} {
    return {}
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SI"} {
      lappend found $term
    } elseif {[passes $inst] && [set output [[$inst findITerm Y] getNet]] ne "NULL"} {
      lappend found {*}[next_scan_input $output [expr {$depth + 1}]]
    }
  }
  return $found
}

set chains [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {[llength [set found [next_scan_input $net 0]]] == 1} {
    set flop [[lindex $found 0] getInst]
    lappend members $flop
    set net [pin_net $flop QN]
  }
  if {[llength $found] > 1} {
    error "chain $chain forks after [llength $members] flops"
  }
  dict set chains $chain $members
}
set lengths [lmap {chain members} $chains {llength $members}]
set short [tcl::mathfunc::min {*}$lengths]
puts $report "chains before: [lsort -integer $lengths]"

# hops into a flop of a short chain through a buffer that drives that flop's SI alone
set hops {}
dict for {chain members} $chains {
  if {[llength $members] != $short} continue
  set position 0
  foreach flop $members {
    incr position
    set net [pin_net $flop SI]
    set buffer [[$net getFirstOutput] getInst]
    if {[llength [loads $net]] == 1 && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      lappend hops [list $chain $position $flop $buffer $net]
    }
  }
}

# cuts, one short chain a flag, at the least total distance
# Only hops whose buffer output has setup room in the flow's constraints qualify, so that the
# flag's SI pin lands on a net with slack.
set hop_slack 100.0
set nearest [dict create]
dict for {nibble flag} $flags {
  foreach hop $hops {
    lassign $hop chain position flop buffer net
    set cost [expr {[distance $flag $flop] + [distance $flag $buffer]}]
    if {[dict exists $nearest $nibble $chain] && $cost >= [lindex [dict get $nearest $nibble $chain] 0]} continue
    set slack [get_property [get_pins [$buffer getName]/Y] slack_max]
    if {[string is double -strict $slack] && $slack < $hop_slack} continue
    dict set nearest $nibble $chain [list $cost $hop]
  }
}

proc assign {nibbles used} {
  global nearest
  if {![llength $nibbles]} {
    return [list 0.0 {}]
  }
  set nibble [lindex $nibbles 0]
  set best [list 1e30 {}]
  dict for {chain entry} [dict get $nearest $nibble] {
    if {$chain in $used} continue
    lassign [assign [lrange $nibbles 1 end] [concat $used $chain]] cost rest
    set cost [expr {$cost + [lindex $entry 0]}]
    if {$cost < [lindex $best 0]} {
      set best [list $cost [concat [list $nibble [lindex $entry 1]] $rest]]
    }
  }
  return $best
}

lassign [assign [dict keys $flags] {}] total cuts
if {[dict size $cuts] != [dict size $flags]} {
  error "no hold-buffered hop with $hop_slack ps of setup room on a short chain of its own for every flag"
}
puts $report [format "cuts at %.1f um from their flags in all" $total]

# nearest leaf net of the scan enable tree that drives scan enables alone
set leaves {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set enables {}
  set other 0
  foreach load [loads $net] {
    lassign $load inst pin
    if {[passes $inst]} {
      lappend pending [pin_net $inst Y]
    } elseif {$pin eq "SE"} {
      lappend enables $inst
    } else {
      incr other
    }
  }
  if {[llength $enables] && !$other} {
    lappend leaves [list $net $enables]
  }
}

proc nearest_leaf {flag} {
  global leaves
  set best {}
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net enables
    foreach inst $enables {
      if {[set cost [distance $flag $inst]] < $best_distance} {
        set best $net
        set best_distance $cost
      }
    }
  }
  return $best
}

# connections
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc move {term net} {
  set old [$term getNet]
  touch $old
  set held [$old isDoNotTouch]
  $old setDoNotTouch 0
  $term disconnect
  $old setDoNotTouch $held
  $term connect $net
  touch $net
}

set timed_pins {}
dict for {nibble flag} $flags {
  lassign [dict get $cuts $nibble] chain position next buffer hop
  set inverter [dict get $inverters $nibble]
  set leaf [nearest_leaf $flag]
  move [$flag findITerm SI] $hop
  move [$next findITerm SI] [pin_net $inverter Y]
  move [$flag findITerm SE] $leaf
  lassign [location $flag] x y
  puts $report [format "flag %d %-30s at %7.2f %7.2f um: chain %2d ahead of flop %3d (%s), fed by %s on %s, scan enable %s" \
    $nibble [$flag getName] $x $y $chain $position [$next getName] [$buffer getName] [$hop getName] [$leaf getName]]
  lappend timed_pins [$flag getName]/SI [$flag getName]/SE [$next getName]/SI [$inverter getName]/Y [$buffer getName]/Y
}

# chains after
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  while {[llength [set found [next_scan_input $net 0]]] == 1} {
    incr count
    set net [pin_net [[lindex $found 0] getInst] QN]
  }
  lappend lengths $count
}
puts $report "chains after: [lsort -integer $lengths]"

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
detailed_route -output_drc $eco/metal_eco2_drc.rpt -droute_end_iter 64 -verbose 0

set length 0
dict for {name net} $touched {
  set wire [$net getWire]
  set wire_length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set length [expr {$length + $wire_length}]
  puts $report [format "net %-40s %2d pins  wire %6.1f um" $name [$net getITermCount] [expr {$wire_length / double($units)}]]
}
puts $report "nets touched [dict size $touched], wires taken up $rewired"
puts $report [format "wire of the touched nets %.1f um" [expr {$length / double($units)}]]
close $report

set names [open $eco/touched_nets.txt w]
puts $names [join [dict keys $touched] \n]
close $names
set names [open $eco/touched_pins.txt w]
puts $names [join $timed_pins \n]
close $names

# timing on the new wires
extract_parasitics -ext_model_file $rules
write_spef $eco/metal_eco2.spef
read_spef $eco/metal_eco2.spef
report_wns > $eco/metal_eco2_timing.rpt
report_tns >> $eco/metal_eco2_timing.rpt
report_worst_slack -max >> $eco/metal_eco2_timing.rpt
report_worst_slack -min >> $eco/metal_eco2_timing.rpt

write_db $eco/final.odb
write_def $eco/final.def
write_verilog $eco/final.v

set build $eco
set stage metal_eco2
source flow/checks.tcl
