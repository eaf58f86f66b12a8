# scan flops
# Each DFFHQN becomes the SDFH of its size and threshold under the same name, so registers still pair
# with the RTL. Both store the complement of D on QN, so the function is unchanged.
set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} continue
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_$suffix] $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  incr replaced
}
puts "scan flops: $replaced"
global_connect
