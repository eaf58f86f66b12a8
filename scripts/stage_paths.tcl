source flow/libraries.tcl
read_db $::env(STAGE_DB)
if {[info exists ::env(STAGE_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $flow_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(STAGE_TREE)]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(STAGE_EXTRACT)]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(STAGE_REPORT).spef
  read_spef $::env(STAGE_REPORT).spef
} else {
  estimate_parasitics -placement
}

# the worst endpoints at SS, one path each
# Each path's delay is split into cell arcs (at driver pins) and wires (at load pins), its cells
# are counted by threshold class, and the stages before its start and after its end are given by
# their worst slack, which is what retiming across either register would spend.
set count [flow_setting STAGE_PATHS 20]
set report [open $::env(STAGE_REPORT) w]
puts $report [join {rank slack_ps startpoint endpoint logic_ps wire_ps cells SLVT LVT RVT before_ps after_ps cell_list} \t]
set rank 0
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  incr rank
  set logic 0.0
  set wire 0.0
  set previous ""
  set classes [dict create SL 0 L 0 R 0]
  set cells {}
  foreach point [$path_end points] {
    set pin [$point pin]
    set arrival [$point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output"} {
        set logic [expr {$logic + $step}]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        lappend cells $master
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> class]} {
          dict incr classes $class
        }
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous $arrival
  }
  set points [$path_end points]
  set start [get_full_name [[lindex $points 0] pin]]
  set end [get_full_name [$path_end pin]]

  # the stage that ends at the start register, and the one that begins at the end register
  set before NA
  set after NA
  set start_cell [get_cells -quiet -of_objects [get_pins -quiet $start]]
  if {$start_cell ne "" && [set data [get_pins -quiet [get_full_name $start_cell]/D]] ne ""} {
    set before [format %.1f [get_property $data slack_max]]
  }
  set end_cell [get_cells -quiet -of_objects [get_pins -quiet $end]]
  if {$end_cell ne "" && [set output [get_pins -quiet [get_full_name $end_cell]/QN]] ne ""} {
    set after [format %.1f [get_property $output slack_max]]
  }
  puts $report [join [list $rank [format %.1f [sta::time_sta_ui [$path_end slack]]] $start $end \
    [format %.1f [sta::time_sta_ui $logic]] [format %.1f [sta::time_sta_ui $wire]] [llength $cells] \
    [dict get $classes SL] [dict get $classes L] [dict get $classes R] $before $after [join $cells ,]] \t]
}
close $report

# worst slack of named stages, by their end registers' data pins
if {[info exists ::env(STAGE_ENDS)]} {
  set source [open $::env(STAGE_ENDS)]
  set report [open $::env(STAGE_REPORT).ends w]
  foreach pattern [split [string trim [read $source]] \n] {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      error "no pin matches $pattern"
    }
    set worst 1e30
    foreach pin $pins {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    puts $report [format "%s\t%d\t%.1f" $pattern [llength $pins] $worst]
  }
  close $source
  close $report
}
