set build $::env(BUILD_DIR)
source flow/libraries.tcl
read_db $::env(ABSTRACT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

proc microns {values} {
  lmap value $values {format %.3f [expr {$value / double($::dbu)}]}
}

# layers under the block: wells, implants and metal up to the top signal layer
# M8 holds only the power pins and the top's M9 crosses the block, so neither is obstructed.
set covered {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getName] eq "M8"} break
  if {[$layer getType] in {ROUTING MASTERSLICE IMPLANT}} {
    lappend covered [$layer getName]
  }
}

set lef [open $::env(ABSTRACT_LEF) w]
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
  set pins [$term getBPins]
  if {![llength $pins]} {
    error "port $name has no pin shape"
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$term getIoType] ;"
  puts $lef "    USE [$term getSigType] ;"
  foreach pin $pins {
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

puts $lef "  OBS"
foreach layer $covered {
  puts $lef "    LAYER $layer ;"
  puts $lef "      RECT [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] ;"
}
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef
