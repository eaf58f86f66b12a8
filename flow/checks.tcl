check_setup -verbose > $build/${stage}_constraints.rpt

set checks [open $build/${stage}_checks.rpt w]

# legal placement
if {[catch {check_placement -verbose -report_file_name $build/${stage}_placement.rpt}]} {
  puts $checks "placement illegal"
} else {
  puts $checks "placement legal"
}

# supply nets in one piece
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $build/${stage}_grid_$supply.rpt}]} {
    puts $checks "supply $supply unconnected"
  } else {
    puts $checks "supply $supply connected"
  }
}

# signal nets without wires
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $checks "unrouted [llength $unrouted] [lrange $unrouted 0 9]"
close $checks
