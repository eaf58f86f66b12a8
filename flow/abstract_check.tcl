set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set abstract $build/sutlej_mdr.lef
if {[info exists ::env(ABSTRACT)]} {
  set abstract $::env(ABSTRACT)
}
set trial $build/notch_trial
set started [clock milliseconds]

# technology with its OVERLAP layer
# The kit's LEF has that layer commented out, and without it the block counts as its bounding box.
set source [open $platform/lef/asap7_tech_1x_201209.lef]
set text [read $source]
close $source
if {![regsub {#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP} $text "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP" text]} {
  error "no commented OVERLAP layer in the technology LEF"
}
file mkdir $trial
set copy [open $trial/technology.lef w]
puts -nonewline $copy $text
close $copy

read_lef $trial/technology.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $abstract
read_lef $platform/lef/fakeram_256x64.lef

# a small top: the block, one of the aligner's frame-store memories and a port for every signal pin
set db [ord::get_db]
set master [$db findMaster sutlej_mdr]
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set declarations {}
set connections {}
dict for {base indices} $buses {
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections ".$base\($base\)"
}
set netlist [open $trial/notch_trial.v w]
puts $netlist "module notch_trial ([join [dict keys $buses] {, }]);"
puts $netlist [join $declarations \n]
puts $netlist "  sutlej_mdr block ([join $connections {, }]);"
puts $netlist "  fakeram_256x64 memory ();"
puts $netlist "endmodule"
close $netlist
read_verilog $trial/notch_trial.v
link_design notch_trial

# The margin is a multiple of every track pitch and of the row height (8.64 um), so the
# block's pins stay on the top's tracks.
set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin 8.64
set top_width [expr {$width + 2 * $margin}]
set top_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $top_width $top_height] \
  -core_area [list $margin $margin [expr {$top_width - $margin}] [expr {$top_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

place_macro -macro_name block -location [list $margin $margin] -orientation R0
lassign [[$top findInst block] getLocation] block_x block_y

# the memory in the notch's inner corner, half a micron off both inner edges
# place_macro refuses any overlap of bounding boxes, so the memory is placed through the database.
set memory [$top findInst memory]
$memory setLocation [expr {$block_x + round((0.6 * $width + 0.5) * $dbu)}] [expr {$block_y + round((0.65 * $height + 0.5) * $dbu)}]
$memory setPlacementStatus FIRM
check_placement -verbose

# obstructions of the block on every layer stay clear of the memory
set box [$memory getBBox]
set blocked {}
foreach shape [$master getObstructions] {
  if {[$shape xMin] + $block_x < [$box xMax] && [$box xMin] < [$shape xMax] + $block_x &&
      [$shape yMin] + $block_y < [$box yMax] && [$box yMin] < [$shape yMax] + $block_y} {
    lappend blocked [[$shape getTechLayer] getName]
  }
}
if {[llength $blocked]} {
  error "the block's obstructions on [lsort -unique $blocked] cover the memory in the notch"
}

puts [format "fakeram_256x64 sits in the notch at %.3f %.3f um of the block, clear of its obstructions" \
  [expr {([$box xMin] - $block_x) / double($dbu)}] [expr {([$box yMin] - $block_y) / double($dbu)}]]

# top ports on the side each net comes from
# The input stream enters from the notch (the top's right edge), the output stream from below,
# and clock, reset and scan from the left, each port in line with its pin.
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set name [$mterm getName]
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {($block_x + ([$shape xMin] + [$shape xMax]) / 2) / double($dbu)}]
  set y [expr {($block_y + ([$shape yMin] + [$shape yMax]) / 2) / double($dbu)}]
  switch -glob $name {
    s_axis_* { set location [list $top_width $y] }
    m_axis_* { set location [list $x 0] }
    default { set location [list 0 $y] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# global and detailed routing, signals on M1 to M7 as in the block
set_routing_layers -signal M1-M7
global_route -congestion_report_file $trial/congestion.rpt -verbose
detailed_route -output_drc $trial/route_drc.rpt -droute_end_iter 20 -verbose 1
set violations [detailed_route_num_drvs]

# every signal pin of the block wired to its port: the wire meets both pin shapes on their layers
proc touches {wire boxes} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape getTechLayer] eq "NULL"} continue
    foreach box $boxes {
      lassign $box layer left bottom right top
      if {[[$shape getTechLayer] getName] eq $layer && [$shape xMin] <= $right && $left <= [$shape xMax] &&
          [$shape yMin] <= $top && $bottom <= [$shape yMax]} {
        return 1
      }
    }
  }
  return 0
}
set unrouted {}
set routed 0
foreach net [$top getNets] {
  if {[$net getBTermCount] == 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getITermCount] != 1} {
    lappend unrouted [$net getName]
    continue
  }
  set port {}
  foreach pin [[lindex [$net getBTerms] 0] getBPins] {
    foreach box [$pin getBoxes] {
      lappend port [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set block_pin {}
  foreach pin [[[lindex [$net getITerms] 0] getMTerm] getMPins] {
    foreach box [$pin getGeometry] {
      lappend block_pin [list [[$box getTechLayer] getName] [expr {[$box xMin] + $block_x}] [expr {[$box yMin] + $block_y}] \
        [expr {[$box xMax] + $block_x}] [expr {[$box yMax] + $block_y}]]
    }
  }
  if {[touches $wire $port] && [touches $wire $block_pin]} {
    incr routed
  } else {
    lappend unrouted [$net getName]
  }
}
write_db $trial/notch_trial.odb
write_def $trial/notch_trial.def

set pins [llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]]
set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$routed != $pins || $violations} {
  error "$routed of $pins block pins routed, [llength $unrouted] not ([lrange $unrouted 0 9]), $violations router violations"
}
puts "$routed of $pins block pins routed from outside the block with 0 router violations in $seconds s"
