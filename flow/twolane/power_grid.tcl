add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 mesh, M7 to join M6 to the power layers, M8 and M9 on top
# M1 to M7 are release 1.0's. M1 to M8 stop at the blocks' halos, and M9 runs on over the blocks,
# whose own M8 straps are their supply pins. M8 and M9 carry only power, so both are as dense as
# the deck allows: 2 um wide and 1 um apart, a pair every 6 um. Every bump then lies within 3 um
# of an M9 strap of its rail. The M9 pattern is set so that a VSS and a VDD strap stand 1.5 um
# either side of the blocks' centre line, where the top's analysis draws each block's current from
# its M8 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
set lane_centre [expr {$lane_x + $lane_width / 2.0}]
set m9_offset [expr {fmod($lane_centre - 1.5 - $margin, 6.0)}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider cut pitches keep the V6 and V8 arrays inside the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lane blocks, supply pins on M8 under the top's M9
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells mdr_lane_back -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch 0.114

# memories, supply pins on M4
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

# rails that run past the last strap at the edges of the L get short straps of their own
pdngen -feed_rail_ends

# M8 slivers above the upper block
# Between the upper block's halo and the short leg's top edge there is room for only 1.35 um of M8,
# where both rails' straps are cut to 0.5 um strips 0.06 um apart, which breaks the M8 spacing. The
# strips carry nothing that the M7 straps under them don't, so they go with their vias.
set m8 [[ord::get_db_tech] findLayer M8]
set slivers {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && min([$box getDX], [$box getDY]) < $dbu} {
        lappend slivers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }
  }
}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[$via getBottomLayer] ne $m8 && [$via getTopLayer] ne $m8} continue
      lassign [$box getViaXY] x y
      foreach sliver $slivers {
        lassign $sliver x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}
puts "removed [llength $slivers] M8 slivers"
