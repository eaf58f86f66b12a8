set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set views $build/views

# one corner a session
# With both corners loaded the fast model takes the slow corner's clock-to-output, which hides
# hold misses at the top.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $build/final.odb

# the mode's constraints without input drivers
# write_timing_model counts a driving cell into every arc of the model, so the top would count
# its own driver twice. The functional views keep the plain names; the shift views, whose
# scan_en is free, carry its arcs.
set mode $::env(VIEW_MODE)
set name [expr {$mode eq "func" ? "sutlej_mdr" : "sutlej_mdr_$mode"}]
set source [open $views/sutlej_mdr_$mode.sdc]
set model_sdc [open $views/work/timing_model_${mode}_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $model_sdc $line
  }
}
close $source
close $model_sdc
read_sdc $views/work/timing_model_${mode}_$corner.sdc

# parasitics by the platform's rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/work/${name}_$corner.spef
read_spef $views/work/${name}_$corner.spef

write_timing_model -library_name ${name}_[string tolower $tag] $views/${name}_[string tolower $tag].lib
report_checks -path_delay min_max -format end > $views/work/timing_${mode}_$corner.rpt
if {$mode ne "func"} {
  exit
}

# netlist without fill and taps
write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_R} $views/work/sutlej_mdr_$corner.v
