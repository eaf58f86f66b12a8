source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/final.odb

# instance power at the workload, from the sign-off power report, with the plan's allowance for
# the memories' arrays, which their Liberty views leave out (a level at another clock names its own)
set allowance [flow_setting MEMORY_ALLOWANCE {fakeram_256x128 4e-3 fakeram_256x64 2.5e-3}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] [$inst getName]
}
set report [open $::env(INSTANCE_POWER)]
gets $report
set total 0.0
while {[gets $report line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage power
  if {[dict exists $allowance $cell]} {
    set power [expr {$power + [dict get $allowance $cell]}]
  }
  if {$power > 0} {
    set_pdnsim_inst_power -inst [dict get $instances $name] -power $power -corner slow
    set total [expr {$total + $power}]
  }
}
close $report
puts [format "instance power %.2f mW" [expr {1e3 * $total}]]

# one solve for each rail and alignment
foreach file [lsort [glob $::env(FEED_SOURCES)/*.src]] {
  set alignment [file rootname [file tail $file]]
  puts "alignment $alignment"
  analyze_power_grid -net [lindex [split $alignment _] end] -corner slow -vsrc $file
}
