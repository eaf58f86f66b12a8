lassign $argv netlist_file report_dir
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)

set_thread_count 4

# slow corner, low threshold first
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# hardened blocks of the level, as black boxes, with their slow views once they are built
set top $::env(SYNTH_TOP)
set boxes {}
foreach name [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  lappend boxes -blackbox $name
}
foreach view [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : {}}] {
  read_liberty $view
}

# cells kept out of the netlist
# DFFHQx4 has no scan twin, and scan flops come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$boxes $rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates stay, also those that are always open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -effort high
report_results
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
write_netlist $netlist_file
