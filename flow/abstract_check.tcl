set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set abstract $build/sutlej_mdr.lef
if {[info exists ::env(ABSTRACT)]} {
  set abstract $::env(ABSTRACT)
}

# technology with its OVERLAP layer
# The kit's LEF has that layer commented out, and without it the block counts as its bounding box.
set source [open $platform/lef/asap7_tech_1x_201209.lef]
set text [read $source]
close $source
if {![regsub {#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP} $text "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP" text]} {
  error "no commented OVERLAP layer in the technology LEF"
}
file mkdir $build/notch_trial
set copy [open $build/notch_trial/technology.lef w]
puts -nonewline $copy $text
close $copy

read_lef $build/notch_trial/technology.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $abstract
read_lef $platform/lef/fakeram_256x64.lef

# a small top with the block and one of the aligner's frame-store memories
set netlist [open $build/notch_trial/notch_trial.v w]
puts $netlist "module notch_trial ();\n  sutlej_mdr block ();\n  fakeram_256x64 memory ();\nendmodule"
close $netlist
read_verilog $build/notch_trial/notch_trial.v
link_design notch_trial

set db [ord::get_db]
set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set master [$db findMaster sutlej_mdr]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin 10.0
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 1 1 [expr {$width + 2 * $margin - 1}] [expr {$height + 2 * $margin - 1}]]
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
