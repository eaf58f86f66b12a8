set platform $::env(PLATFORM_DIR)
set results $::env(TAP_RESULTS)
set view $::env(TAP_VIEW)
set mode $::env(TAP_MODE)
set corner $::env(TAP_CORNER)
set instances {{lane[0].back} {lane[1].back}}
file mkdir $results

# one mode and one corner a session, the blocks as their Liberty views or as netlists with parasitics
# The Liberty view reads LEF, so that the blocks are macros as at sign-off. The flat view is
# linked from Liberty alone, because beside LEF read_spef -path finds no instance of a block.
set tag [dict get {slow SS fast FF} $corner]
if {$view eq "liberty"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $::env(TAP_BLOCK_LEF)
}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
switch $view {
  liberty { read_liberty $::env(TAP_BLOCK_LIB) }
  flat { read_verilog $::env(TAP_BLOCK_NETLIST) }
  default { error "TAP_VIEW must be liberty or flat, not $view" }
}
read_verilog $::env(TAP_TOP_NETLIST)
link_design sutlej_mdr
foreach instance $instances {
  if {[llength [get_cells $instance]] != 1} {
    error "no block instance $instance in $::env(TAP_TOP_NETLIST)"
  }
}

proc read_parasitics {} {
  global view instances
  read_spef $::env(TAP_TOP_SPEF)
  if {$view eq "flat"} {
    foreach instance $instances {
      read_spef -path [string map {[ \\[ ] \\]} $instance] $::env(TAP_BLOCK_SPEF)
    }
  }
}
read_parasitics

# the reference register of the port budgets
# at_mean_arrival, from sign-off's sdc.tcl, picks another register in the layout tool than in
# sign-off's timer, which moved every port budget by up to 40 ps, so sign-off's choice is read
# from its run where there is one. Flat, it would count the blocks' registers as well, so the
# flat view takes the Liberty view's register. The replacement is put in after each source of
# sdc.tcl, which defines the procedure anew.
set reference_file $results/reference_${mode}_$corner.txt
set reference ""
set origin "own"
if {$view eq "flat"} {
  set file [open $reference_file]
  lassign [split [string trim [read $file]]] origin reference
  close $file
} elseif {[info exists ::env(TAP_REFERENCE_SDC)] && $::env(TAP_REFERENCE_SDC) ne ""} {
  set file [open $::env(TAP_REFERENCE_SDC)]
  set found [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
  close $file
  if {[llength $found] != 1 || ![regexp {\{([^\}]+)\}} [lindex $found 0] -> reference]} {
    error "not one reference pin in $::env(TAP_REFERENCE_SDC)"
  }
  set origin "signoff"
}
if {$reference ne ""} {
  if {[llength [get_pins $reference]] != 1} {
    error "reference pin $reference not found"
  }
  rename source source_file
  proc source {args} {
    set result [uplevel 1 [list source_file {*}$args]]
    if {[lindex $args end] eq "/opt/signoff/sdc.tcl"} {
      proc ::at_mean_arrival {clock} {
        list -clock $clock -reference_pin [get_pins $::reference]
      }
    }
    return $result
  }
}
set ::clock_tree_built 1
read_sdc $::env(TAP_SDC)
set_propagated_clock [all_clocks]
if {$reference eq ""} {
  set chosen [at_mean_arrival clk]
  set at [lsearch $chosen -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival gives no reference pin: $chosen"
  }
  set reference [get_full_name [lindex $chosen $at+1]]
}
if {$view eq "liberty"} {
  set file [open $reference_file w]
  puts $file "$origin $reference"
  close $file
}

# loads set by the constraints are timed right only once the parasitics are read again
read_parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open $results/${view}_${mode}_${corner}_annotation.rpt w]
puts $file $annotation
close $file
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial != 0} {
  error "drivers with part of their net unannotated, or no annotation report"
}

# worst slack and the five worst paths of each side
set output [open $results/${view}_${mode}_$corner.paths w]
puts $output "# $view $mode $corner"
foreach {side delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack]
  if {![llength $paths]} {
    error "no $side path timed"
  }
  foreach path [lrange $paths 0 4] {
    puts $output [format "%s %.2f %s %s" $side [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}
close $output

# worst setup and hold slack of the paths into each block input and out of each block output
# Liberty, an input pin ends its paths. Flat, paths pass no module pin, so they are taken through
# the leaf pins that the pin's net reaches inside the block (an input) or outside it (an output).
proc leaf_pins {net} {
  set found [lmap pin [get_pins -of_objects $net] {expr {[get_property $pin is_hierarchical] ? [continue] : $pin}}]
  concat $found [get_ports -quiet -of_objects $net]
}

set output [open $results/${view}_${mode}_$corner.pins w]
puts $output "# $view $mode $corner reference $reference"
set timed 0
foreach instance $instances {
  foreach pin [lsort -dictionary [lmap pin [get_pins -of_objects [get_cells $instance]] {get_full_name $pin}]] {
    if {[string match */clk $pin]} continue
    set object [get_pins $pin]
    set input [expr {[get_property $object direction] eq "input"}]
    if {$view eq "liberty"} {
      set through [list [expr {$input ? "-to" : "-through"}] $object]
    } else {
      set net [expr {$input ? [get_nets $pin] : [get_nets -of_objects $object]}]
      set through [list -through [leaf_pins $net]]
    }
    set slacks {}
    foreach delay {max min} {
      set paths {}
      if {[llength [lindex $through 1]]} {
        set paths [find_timing_paths {*}$through -path_delay $delay -group_path_count 1]
      }
      if {[llength $paths]} {
        lappend slacks [format %.2f [get_property [lindex $paths 0] slack]]
      } else {
        lappend slacks none
      }
    }
    puts $output "$pin [expr {$input ? "input" : "output"}] [join $slacks]"
    incr timed
  }
}
close $output
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $results/${view}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $results/${view}_${mode}_${corner}_hold.rpt
puts "$view $mode $corner: $timed block pins, reference $reference"
