set build $::env(BUILD_DIR)
read_db $build/final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

proc microns {values} {
  lmap value $values {format %.3f [expr {$value / double($::dbu)}]}
}

proc overlaps {box other} {
  lassign $box left bottom right top
  lassign $other other_left other_bottom other_right other_top
  expr {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top}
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

# pins that end short of the outline
set horizontal_edges {}
foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  lassign $start x0 y0
  lassign $end x1 y1
  if {$y0 == $y1} {
    lappend horizontal_edges [list $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
  }
}
set inner {}
set pin_boxes {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lassign $box left bottom right top
      set layer [[$shape getTechLayer] getName]
      lappend pin_boxes [list $layer $box [$term getName]]
      set touching 0
      foreach edge $edges {
        lassign $edge x low high
        if {($left == $x || $right == $x) && $low <= $bottom && $top <= $high} { set touching 1 }
      }
      foreach edge $horizontal_edges {
        lassign $edge y low high
        if {($bottom == $y || $top == $y) && $low <= $left && $right <= $high} { set touching 1 }
      }
      if {!$touching} {
        lappend inner [list $layer $box [$term getName]]
      }
    }
  }
}

# opening in the obstruction at those pins
# The pins stop short of the notch's edge, so a wire of the top has to cross the obstruction to
# reach them. One opening spans the whole pin column rather than one opening a pin, because the
# router cuts an obstruction into maximal rectangles, and the strips left between single openings
# run across the block to within the wide-metal spacing (72 nm) of the pins on the left edge.
set openings {}
if {[llength $inner]} {
  set spacing [expr {round(0.072 * $dbu)}]
  set layers [lsort -unique [lmap pin $inner {lindex $pin 0}]]
  if {[llength $layers] != 1} {
    error "pins short of the outline on several layers: $layers"
  }
  set opening_layer [lindex $layers 0]
  set column_right [lsort -unique [lmap pin $inner {lindex $pin 1 2}]]
  if {[llength $column_right] != 1} {
    error "the pins short of the outline end at [llength $column_right] different places"
  }
  set column_left [tcl::mathfunc::min {*}[lmap pin $inner {lindex $pin 1 0}]]
  set column_bottom [tcl::mathfunc::min {*}[lmap pin $inner {lindex $pin 1 1}]]
  set column_top [tcl::mathfunc::max {*}[lmap pin $inner {lindex $pin 1 3}]]
  set slab {}
  foreach rect $outline {
    lassign $rect left bottom right top
    if {$left <= $column_left && $column_right < $right && $bottom <= $column_bottom && $column_top <= $top} {
      set slab $rect
    }
  }
  if {![llength $slab]} {
    error "the pins short of the outline do not lie in one slab of it"
  }
  lassign $slab slab_left slab_bottom slab_right slab_top
  set nearest [tcl::mathfunc::min {*}[lmap edge $edges {
    lassign $edge x low high
    expr {$x > $column_right && $low < $column_top && $column_bottom < $high ? $x - $column_right : [continue]}
  }]]
  if {$slab_right - $column_right != $nearest} {
    error "the pins short of the outline do not face the slab's right edge"
  }

  # Each end of the opening stays the wide-metal spacing off every other pin of the layer, since
  # the rectangle left below or above it spans the width of the block.
  set others [lmap pin $pin_boxes {
    expr {[lindex $pin 0] eq $opening_layer && $pin ni $inner ? [lindex $pin 1] : [continue]}
  }]
  set low [expr {$column_bottom - $spacing}]
  set high [expr {$column_top + $spacing}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $others {
      lassign $box - bottom - top
      if {$bottom - $spacing < $low && $low < $top + $spacing} {
        set low [expr {$bottom - $spacing}]
        set moved 1
      }
      if {$bottom - $spacing < $high && $high < $top + $spacing} {
        set high [expr {$top + $spacing}]
        set moved 1
      }
    }
  }
  set low [expr {max($low, $slab_bottom)}]
  set high [expr {min($high, $slab_top)}]
  set opening [list $column_right $low $slab_right $high]

  # The opening must hide no metal of the block but the pins' own, along their pins. Metal outside
  # it needs no margin, because the top's router keeps the wide-metal spacing from the obstruction.
  set tracks {}
  foreach pin $inner {
    lassign $pin - box name
    dict lappend tracks $name $box
  }
  set hidden {}
  set layer [[[ord::get_db] getTech] findLayer $opening_layer]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {$opening_layer ni $layers} continue
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[overlaps $rect $opening]} { lappend hidden "$name [microns $rect]" }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape getTechLayer] ne $layer} continue
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![overlaps $rect $opening]} continue
      set along 0
      foreach box [expr {[dict exists $tracks $name] ? [dict get $tracks $name] : {}}] {
        lassign $box - pin_bottom - pin_top
        if {$pin_bottom <= [lindex $rect 1] && [lindex $rect 3] <= $pin_top} { set along 1 }
      }
      if {!$along} { lappend hidden "$name [microns $rect]" }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $opening]} {
      lappend hidden "[$inst getName] macro"
    }
  }
  if {[llength $hidden]} {
    error "the opening at [microns $opening] would hide [llength $hidden] shapes on $opening_layer: [lrange $hidden 0 9]"
  }
  dict set openings $opening_layer [list \
    [list $slab_left $slab_bottom $column_right $slab_top] \
    [list $column_right $slab_bottom $slab_right $low] \
    [list $column_right $high $slab_right $slab_top]]
  puts "opening on $opening_layer at [microns $opening] um for [llength $inner] pins"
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
  set rects $outline
  if {[dict exists $openings $layer]} {
    set rects [concat [lsearch -all -inline -not -exact $outline $slab] [dict get $openings $layer]]
  }
  foreach rect $rects {
    lassign $rect left bottom right top
    if {$left < $right && $bottom < $top} {
      puts $lef "      RECT [microns $rect] ;"
    }
  }
}
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef
