set build $::env(BUILD_DIR)
read_db $build/final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

proc microns {values} {
  lmap value $values {format %.3f [expr {$value / double($::dbu)}]}
}

# outline as rectangles, one per horizontal slab of the die polygon
# The slabs follow the L, so the notch gets no obstruction on any layer.
set corners [[$block getDieAreaPolygon] getPoints]
set edges {}
foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  lassign $start x0 y0
  lassign $end x1 y1
  if {$x0 == $x1} {
    lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
  }
}
set levels [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
set outline {}
foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings [lsort -integer [lmap edge $edges {
    lassign $edge x low high
    expr {$low < $middle && $middle < $high ? $x : [continue]}
  }]]
  foreach {left right} $crossings {
    lappend outline [list $left $bottom $right $top]
  }
}

# layers under the block: wells, implants, devices and metal up to the power layer
set covered {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING MASTERSLICE IMPLANT}} {
    lappend covered [$layer getName]
  }
  if {[$layer getName] eq "M9"} break
}

set lef [open $build/$design.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
set box [$block getDieArea]
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [join [microns [list [$box dx] [$box dy]]] { BY }] ;"

# pins, supplies included, with every shape
foreach name [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  set term [$block findBTerm $name]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$term getIoType] ;"
  puts $lef "    USE [$term getSigType] ;"
  foreach pin [$term getBPins] {
    puts $lef "    PORT"
    set layer ""
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ne $layer} {
        set layer [[$shape getTechLayer] getName]
        puts $lef "      LAYER $layer ;"
      }
      puts $lef "        RECT [microns [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] ;"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# The outline also goes on the OVERLAP layer, which placers read as the shape of a rectilinear
# block. The kit's technology LEF has that layer commented out, so a top must enable it, or it
# takes the bounding box and warns of an undefined layer.
puts $lef "  OBS"
foreach layer [concat OVERLAP $covered] {
  puts $lef "    LAYER $layer ;"
  foreach rect $outline {
    puts $lef "      RECT [microns $rect] ;"
  }
}
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef
