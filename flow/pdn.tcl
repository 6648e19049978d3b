# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The die is a whole number of M9 pitches wide and the first M9 strap is
# centred a quarter pitch in from the west edge, so VSS and VDD keep
# alternating every half pitch across an abutment. M8 runs out to the short
# edges to meet the neighbour. Offsets count from the core edge to the strap
# centre.
set mesh_pitch $::env(M9_PITCH)
set mesh_width 1.6
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set die_left [expr {[[$block getDieArea] xMin] / double($dbu)}]
set m9_offset [expr {$die_left + $mesh_pitch / 4 - $core_left}]
set m8_offset [expr {$mesh_pitch / 4}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$mesh_pitch / 2 - 0.544}] -pitch $mesh_pitch -offset $m9_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset

# Every via joins two neighbouring layers, so each cut has a strap of its own
# on both sides and keeps the deck's enclosure. A stack straight from M5 to
# M8 had minimum pads on M6 and M7, which broke the M6 maximum width and the
# V7 enclosure. The arrays on V6 and V8 get a wider cut pitch, since their
# default cuts stand closer than the deck allows.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MEMORIES
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}
