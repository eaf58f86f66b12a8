# scan segments by location
# Flops are ordered along horizontal stripes, left to right and back, and the order is cut into
# eight runs whose lengths differ by one at most. Segment k runs from scan_in[k] to scan_out[k],
# and each stripe pair starts and ends at the west edge, where scan_in lies.
set segments 8
set stripes [expr {2 * $segments}]
lassign [lrange [[$block getDieArea] ll] 0 1] die_x die_y
set stripe_height [expr {double([[$block getDieArea] dy]) / $stripes}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set stripe [expr {min($stripes - 1, int(($y - $die_y) / $stripe_height))}]
  set key [expr {$stripe % 2 ? -$x : $x}]
  lappend flops [list $stripe $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 [lsort -index 2 $flops]]
set flops [lsort -integer -index 0 $flops]

set total [llength $flops]
set short [expr {$total / $segments}]
set long_segments [expr {$total % $segments}]
set start 0
for {set segment 0} {$segment < $segments} {incr segment} {
  set length [expr {$short + ($segment < $long_segments)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set port [$block findBTerm "scan_in\[$segment\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$segment\]"]
    $port connect $previous
  }
  foreach member $members {
    set flop [lindex $member 3]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName].scan"]
      $output connect $previous
    }
  }

  # the RTL ties each scan output low until its segment takes it over
  set port [$block findBTerm "scan_out\[$segment\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  if {[llength [$previous getBTerms]]} {
    error "segment $segment ends on a flop that already drives a port"
  }
  $port connect $previous
  puts "scan segment $segment: $length flops"
}
if {$start != $total} {
  error "$start of $total flops stitched"
}
