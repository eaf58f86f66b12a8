add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 to M7 mesh, M8 and M9 on top
# Release 1.0's grid leaves the 1.5 GHz grade about 0.3 points over its drop limit when the bump
# rows stand 50 um below the top of the L. M5 and M6 are therefore at the widest step of their
# width tables and M7 at half its former pitch, which carries the current up to the top edge.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 2.0
# The deck wants 1 um between long M8 edges.
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 1.0 -pitch 3.6 -offset 2.0
# M9 straps are 2 um wide, the deck's largest width, and 1 um apart, its least spacing at that
# width. At a pitch of 6 um every bump lies within 3 um of a strap of its rail at any alignment.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider cut pitches keep the V6 and V8 arrays inside the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories, supply pins on M4
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

# rails that run past the last strap at the edges of the L get short straps of their own
pdngen -feed_rail_ends
