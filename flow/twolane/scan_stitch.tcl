# scan chains by location, through the blocks' segments
# Chain c (0 to 7) passes through segment c of lane[0].back and chain c (8 to 15) through segment
# c - 8 of lane[1].back. The top's flops are ordered along horizontal stripes, left to right and
# back, and cut into two runs a chain, one before its segment and one after it, sized so that the
# whole chains differ by one flop at most. The lower block's chains take the lower stripes.
set chains 16
set segments 8

# segment lengths from the block's stitch log, or by its rule from the count of its flops
proc block_segments {path segments} {
  set file [open $path]
  set text [read $file]
  close $file
  set lengths {}
  foreach {all index length} [regexp -all -inline -line {^scan segment (\d+): (\d+) flops$} $text] {
    dict set lengths $index $length
  }
  if {[dict size $lengths]} {
    if {[dict size $lengths] != $segments} {
      error "$path: [dict size $lengths] scan segments, $segments expected"
    }
    return [lmap index [lsort -integer [dict keys $lengths]] {dict get $lengths $index}]
  }
  set flops [llength [regexp -all -inline -line {^\s*DFF\w+_ASAP7_75t_\w+\s} $text]]
  if {$flops == 0} {
    error "$path: neither scan segments nor flops"
  }
  set short [expr {$flops / $segments}]
  lmap index [lsearch -all [lrepeat $segments x] x] {expr {$short + ($index < $flops % $segments)}}
}
set segment_lengths [block_segments $::env(BLOCK_SEGMENTS) $segments]

set lane_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mdr_lane_back" && [regexp {^lane\D*(\d+)} [$inst getName] -> lane]} {
    dict set lane_insts $lane $inst
  }
}
if {[dict size $lane_insts] != 2} {
  error "expected lane\[0\].back and lane\[1\].back"
}

lassign [lrange [[$block getDieArea] ll] 0 1] die_x die_y
set stripes [expr {2 * $chains}]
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

# chain lengths, and the top's share of each
set total [expr {[llength $flops] + 2 * [tcl::mathop::+ {*}$segment_lengths]}]
set short [expr {$total / $chains}]
set long_chains [expr {$total % $chains}]
set order {}
for {set chain 8} {$chain < 16} {incr chain} {
  lappend order $chain
}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend order $chain
}

proc chain_net {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

# a constant left on an input that the chain takes over, with the buffers and tie cell behind it
# once nothing else reads them
# Synthesis drives each scan output through a buffer of its own from one shared tie cell, and a
# buffer left on the port's old net would write a second driver of that name into the netlist.
proc release_tie {term} {
  set tied [$term getNet]
  if {$tied eq "NULL"} return
  $term disconnect
  while {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
      return
    }
    if {![string match BUF* $master]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    if {$input eq "NULL"} return
    set tied $input
  }
}

proc stitch_run {previous members} {
  foreach member $members {
    set flop [lindex $member 3]
    [$flop findITerm SI] connect $previous
    set previous [chain_net [$flop findITerm QN] "[$flop getName].scan"]
  }
  return $previous
}

set report [open $build/scan_stitch.rpt w]
puts $report [format "%-6s %-14s %7s %8s %6s %6s" chain segment before segment after total]
set start 0
foreach chain $order {
  set length [expr {$short + ($chain < $long_chains)}]
  set lane [expr {$chain / $segments}]
  set segment [expr {$chain % $segments}]
  set lane_inst [dict get $lane_insts $lane]
  set segment_length [lindex $segment_lengths $segment]
  set own [expr {$length - $segment_length}]
  if {$own < 0} {
    error "chain $chain is shorter than segment $segment of lane $lane"
  }
  set before [expr {$own / 2}]
  set after [expr {$own - $before}]

  set previous [chain_net [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
  set previous [stitch_run $previous [lrange $flops $start [expr {$start + $before - 1}]]]
  incr start $before

  set segment_in [$lane_inst findITerm "scan_in\[$segment\]"]
  release_tie $segment_in
  $segment_in connect $previous
  set previous [chain_net [$lane_inst findITerm "scan_out\[$segment\]"] "[$lane_inst getName].scan_out_$segment"]
  set previous [stitch_run $previous [lrange $flops $start [expr {$start + $after - 1}]]]
  incr start $after

  set port [$block findBTerm "scan_out\[$chain\]"]
  release_tie $port
  if {[llength [$previous getBTerms]]} {
    error "chain $chain ends on a net that already drives a port"
  }
  $port connect $previous
  puts $report [format "%-6d %-14s %7d %8d %6d %6d" $chain "lane\[$lane\] $segment" $before $segment_length $after $length]
}
close $report
if {$start != [llength $flops]} {
  error "$start of [llength $flops] top flops stitched"
}
puts "scan chains: $chains through [dict size $lane_insts] blocks, $total flops"
