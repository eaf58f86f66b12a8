source flow/libraries.tcl
read_db $::env(DROP_DB)

# sheet and cut resistances of the kit's RC table at minimum width; the table stops at M7, and M8
# and M9 are taken as thin as M7
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
# a layer made near ideal shows how much of the drop it holds
foreach {layer scale} [flow_setting LAYER_SCALE {}] {
  set layer [$tech findLayer $layer]
  $layer setResistance [expr {[$layer getResistance] * $scale}]
}

# Without a supply of its own the solver takes the first slow Liberty's 0.63 V, and a VSS solve
# that comes first in a session then reads a quarter higher than after a VDD solve.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# instance power at the workload of the last sign-off run, each block at its own run's power
set block [ord::get_db_block]
set report [open $::env(INSTANCE_POWER)]
gets $report
while {[gets $report line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage power
  set watts($name) $power
}
close $report
set allowance [flow_setting MEMORY_ALLOWANCE {fakeram_256x128 4e-3 fakeram_256x64 2.5e-3}]
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set power [expr {[info exists watts($name)] ? $watts($name) : 0.0}]
  set master [[$inst getMaster] getName]
  if {[dict exists $allowance $master]} {
    set power [expr {$power + [dict get $allowance $master]}]
  }
  if {$master eq "mdr_lane_back"} {
    set power $::env(BLOCK_POWER)
  }
  if {$power > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $power -corner slow
    set total [expr {$total + $power}]
  }
}
puts [format "instance power %.2f mW" [expr {1e3 * $total}]]

# one solve for each rail and set of feed points, every shards-th file from the shard's own
set shards [flow_setting DROP_SHARDS 1]
set index 0
foreach file [lsort [glob $::env(FEED_SOURCES)/*.src]] {
  if {[incr index] % $shards != [flow_setting DROP_SHARD 0]} {
    continue
  }
  set alignment [file rootname [file tail $file]]
  set net [lindex [split $alignment _] end]
  puts "alignment $alignment"
  if {[flow_setting DROP_MAPS 0]} {
    analyze_power_grid -net $net -corner slow -vsrc $file -voltage_file [file rootname $file].voltage.csv
  } else {
    analyze_power_grid -net $net -corner slow -vsrc $file
  }
}
