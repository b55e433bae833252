# Top power grid: rails and M5, M6 straps in the spine, M7 over everything to reach the tiles' M6
# straps, and M8 and M9 for the bumps

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
# Two M9 straps of one rail lie under each column of the 50 um bump array, whose columns alternate
# VSS and VDD from the west, 3 um to either side of the column's centre. The array is centred on the
# die (scripts/bump_sources.tcl), and a strap's offset counts from the core's west edge to its centre.
set block [ord::get_db_block]
set die_box [$block getDieArea]
set die_width [ord::dbu_to_microns [$die_box dx]]
set columns [expr {int(($die_width - 16.0) / 50.0) + 1}]
set first_column [expr {[ord::dbu_to_microns [$die_box xMin]] + ($die_width - ($columns - 1) * 50.0) / 2}]
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
foreach side {-3.0 3.0} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 48.4 -pitch 100.0 \
    -offset [format %.3f [expr {$first_column + $side - $core_west}]]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6 to M7 and M8 to M9 via arrays break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles, joined at their M6 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells ccx_tile -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
