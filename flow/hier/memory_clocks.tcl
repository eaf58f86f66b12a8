source flow/twolane/libraries.tcl
source flow/memory_clocks.tcl
set database $::env(MEMORY_CLOCK_DB)
set block_master [flow_setting BLOCK_MASTER mdr_lane_back]
read_db $database
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# hold buffers that repair put in front of a memory's inputs
proc hold_buffers {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] eq "clk"} continue
    set net [$term getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set cell [$driver getInst]
      if {![string match hold* [$cell getName]]} break
      dict set found [$cell getName] 1
      set net [[lindex [lmap input [$cell getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
    }
  }
  dict size $found
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# memories at SS against the top's own register mean
# The lane blocks are macros of the top as well. They are left out of the report, whose lines
# name memories only, and their clock pins are given in the log.
set reference [mean_clock_arrival clk slow]
set report [open $::env(MEMORY_CLOCK_REPORT) w]
puts $report "database [file normalize $database]"
puts $report "parasitics $parasitics"
puts $report [format "reference %.2f" $reference]
set blocks 0
foreach inst [memory_instances $block] {
  set pin [get_pins [$inst getName]/clk]
  lassign [clock_arrival $pin slow] early late
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq $block_master} {
    puts [format "block %s clk early %.2f late %.2f, lead %.2f ps on the register mean" $name $early $late \
      [expr {$reference - ($early + $late) / 2.0}]]
    incr blocks
    continue
  }
  puts $report [format "memory %s %s early %.2f late %.2f slew %.2f hold_buffers %d" $name $master $early $late \
    [get_property $pin slew_max] [hold_buffers $inst]]
}
close $report
if {!$blocks} {
  error "no instance of $block_master in $database"
}
