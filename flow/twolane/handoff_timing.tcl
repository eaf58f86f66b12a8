set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF_VIEWS)
set trial $::env(HANDOFF_TRIAL)
set results $::env(HANDOFF_RESULTS)
set view $::env(TOP_VIEW)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
file mkdir $results

# one mode and one corner a session, the tap as its Liberty view or as its netlist and SPEF
# The flat tap holds both blocks as the block's own Liberty view of the same mode and corner.
set tag [dict get {slow SS fast FF} $corner]
set suffix [expr {$mode eq "func" ? "" : "${mode}_"}][string tolower $tag]
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
switch $view {
  liberty {
    read_liberty [expr {[info exists ::env(TAP_LIB)] ? $::env(TAP_LIB) : "$views/sutlej_mdr_$suffix.lib"}]
  }
  flat {
    read_liberty $::env(BLOCK_LIB)
    read_verilog $views/sutlej_mdr.v
  }
  default { error "TOP_VIEW must be liberty or flat, not $view" }
}
read_verilog $trial/notch_trial.v
link_design notch_trial

read_sdc $::env(TRIAL_SDC)

# The tap's SPEF leaves the nets at its ports unannotated under the instance, so they are read
# again as nets of the trial top from the copy that port_spef.py writes.
if {$view eq "flat"} {
  read_spef -path block $views/sutlej_mdr.spef
  read_spef $results/ports.spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set file [open $results/flat_${mode}_${corner}_annotation.rpt w]
  puts $file $annotation
  close $file
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial != 0} {
    error "drivers with part of their net unannotated, or no annotation report"
  }
}

# mean clock arrival of the tap at the register that its own constraints take as reference
# The flat view measures it, and the Liberty view, which hides that register, takes its figures.
set arrival_file $results/reference_${mode}_$corner.txt
if {$view eq "flat"} {
  set file [open $views/sutlej_mdr_$mode.sdc]
  set found [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
  close $file
  if {[llength $found] != 1 || ![regexp {\{([^\}]+)\}} [lindex $found 0] -> reference]} {
    error "not one reference pin in $views/sutlej_mdr_$mode.sdc"
  }
  set pin [get_pins block/$reference]
  if {[llength $pin] != 1} {
    error "reference pin block/$reference not found"
  }
  with_output_to_variable arrival [list report_arrival $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> reference_early reference_late]} {
    error "no rising clock arrival at block/$reference: $arrival"
  }
  set file [open $arrival_file w]
  puts $file "$reference $reference_early $reference_late"
  close $file
} else {
  set file [open $arrival_file]
  lassign [read $file] reference reference_early reference_late
  close $file
}
read_sdc $::env(TRIAL_PORTS_SDC)

# worst setup and hold slack of the paths from each input and to each output
set output [open $results/${view}_${mode}_$corner.txt w]
puts $output "# $view ${mode}_$corner reference $reference $reference_early $reference_late"
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port eq "clk"} continue
  set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
    if {[llength $paths]} {
      lappend slacks [format %.2f [get_property [lindex $paths 0] slack]]
    } else {
      lappend slacks none
    }
  }
  puts $output "$port [join $slacks]"
  incr timed
}
close $output
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $results/${view}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $results/${view}_${mode}_${corner}_hold.rpt
puts "$view $mode $corner: $timed ports, reference arrival $reference_early to $reference_late ps"
