set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set views $build/views
set results $build/top_timing
file mkdir $results

# one corner a session, the block as its Liberty model or as its netlist with parasitics
# With both corners loaded, the fast corner takes slow delays in places, which hides hold.
set corner $::env(VIEW_CORNER)
set view $::env(TOP_VIEW)
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
switch $view {
  liberty { read_liberty $views/sutlej_mdr_[string tolower $tag].lib }
  flat { read_verilog $views/sutlej_mdr.v }
  default { error "TOP_VIEW must be liberty or flat, not $view" }
}
read_verilog $build/notch_trial/notch_trial.v
link_design notch_trial

# The nets at the block's ports stay unannotated under the block's path, so they are read again as
# nets of the top, from the copy that scripts/port_spef.py writes.
if {$view eq "flat"} {
  read_spef -path block $views/sutlej_mdr.spef
  read_spef $results/ports.spef
}
set top_sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "flow/top_trial.sdc"}]
read_sdc $top_sdc

# mean clock arrival of the block
# The flat view measures it at the register that the views' constraints name as their reference,
# and the Liberty view, which hides that register, takes the same figures.
set arrival_file $results/reference_$corner.txt
if {$view eq "flat"} {
  set source [open $views/sutlej_mdr_func.sdc]
  set text [read $source]
  close $source
  if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
    error "no reference pin in $views/sutlej_mdr_func.sdc"
  }
  set pin [get_pins block/$reference]
  with_output_to_variable arrival [list report_arrival $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> reference_early reference_late]} {
    error "no rising clock arrival at block/$reference: $arrival"
  }
  set output [open $arrival_file w]
  puts $output "$reference $reference_early $reference_late"
  close $output
} else {
  set input [open $arrival_file]
  lassign [read $input] reference reference_early reference_late
  close $input
}
set ports_sdc [expr {[info exists ::env(TOP_PORTS_SDC)] ? $::env(TOP_PORTS_SDC) : "flow/top_trial_ports.sdc"}]
read_sdc $ports_sdc

# worst setup and hold slack of the paths from each input and to each output
set output [open $results/${view}_$corner.txt w]
puts $output "# $view $corner reference $reference $reference_early $reference_late"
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
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $results/${view}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $results/${view}_${corner}_hold.rpt
puts "$view $corner: $timed ports, reference arrival $reference_early to $reference_late ps"
