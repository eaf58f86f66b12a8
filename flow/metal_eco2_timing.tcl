source flow/libraries.tcl
set mode $::env(TIMING_MODE)
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)
set report [open $::env(TIMING_REPORT) w]

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return "      -"
  }
  format "%7.2f" $value
}

# pins of the change, setup at SS and hold at FF
set pins [split [string trim [read [open $::env(TIMING_PINS)]]] \n]
foreach name $pins {
  set pin [get_pins $name]
  puts $report [format "%-6s %-70s setup %s ps  hold %s ps" $mode $name \
    [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
}

# the parser's floor registers and the block
set setup 1e30
set hold 1e30
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^input_stage\.parser\.(staged\\\[3\\\]|staged_floor|noise_floor)} [$inst getName]]} {
    set pin [sta::db_to_sta_pin [$inst findITerm D]]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
}
puts $report [format "%-6s floor registers setup %s ps  hold %s ps" $mode [slack_text $setup] [slack_text $hold]]
puts $report [format "%-6s block setup %s ps  hold %s ps" $mode \
  [slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]] [slack_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
close $report
