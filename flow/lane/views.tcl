set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set routed [expr {[file tail $::env(VIEW_DB)] eq "final.odb"}]

# one corner a session
# With both corners loaded the fast model takes the slow corner's clock-to-output, which hides
# hold misses at the top.
set tag [dict get {slow SS typical TT fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_db $::env(VIEW_DB)

# the mode's constraints without input drivers
# write_timing_model counts a driving cell into every arc of the model, so the top would count
# its own driver twice. The project's files that the mode sources are copied in line.
proc model_lines {path} {
  set lines {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
      lappend lines {*}[model_lines $inner]
    } elseif {![regexp {^\s*set_driving_cell} $line]} {
      lappend lines $line
    }
  }
  close $file
  return $lines
}
file mkdir $views/work
set model_sdc $views/work/model_${mode}_$corner.sdc
set file [open $model_sdc w]
puts $file [join [model_lines constraints/lane/$mode.sdc] \n]
close $file
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

set name [expr {$mode eq "func" ? "mdr_lane_back" : "mdr_lane_back_$mode"}]
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/work/mdr_lane_back_$corner.spef
  read_spef $views/work/mdr_lane_back_$corner.spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

write_timing_model -library_name ${name}_[string tolower $tag] $views/${name}_[string tolower $tag].lib
report_checks -path_delay min_max -format end > $views/work/timing_${mode}_$corner.rpt
report_worst_slack -max >> $views/work/timing_${mode}_$corner.rpt
report_worst_slack -min >> $views/work/timing_${mode}_$corner.rpt

# insertion delay at the registers
set report [open $views/work/timing_${mode}_$corner.rpt a]
dict for {scene pins} [::clock_arrival::sinks clk] {
  set arrivals [dict values $pins]
  puts $report [format "insertion min %.1f mean %.1f max %.1f ps over %d registers" [tcl::mathfunc::min {*}$arrivals] \
    [::clock_arrival::mean $pins] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
close $report

# netlist without fill and taps
if {$routed && $mode eq "func"} {
  write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_R} $views/work/mdr_lane_back_$corner.v
}
