# Power grid

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 under the bumps. The bumps stand on a 50 um grid
# from 25 um in from the die's corner, so each bump row and column gets an M8 or M9 pair of both rails centred on it.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set mesh_width 1.6
set mesh_spacing 1.2
set mesh_half [expr { $mesh_width + $mesh_spacing / 2.0 }]
set mesh_x_offset [expr { 25.0 - $core_left - $mesh_half }]
set mesh_y_offset [expr { 25.0 - $core_bottom - $mesh_half }]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch 50 -offset $mesh_y_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch 50 -offset $mesh_x_offset

# Core vias
# The default via arrays from M6 to M7 and from M8 to M9 break the cut spacing rules, so their cut pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The macros' supply pins are M4 bars across their width, which the M5 straps over them reach.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0} \
  -orient {R0 MY}
add_pdn_connect -grid sram -layers {M4 M5}
