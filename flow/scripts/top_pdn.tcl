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
# M5 at half the pitch of M6 and M7. At 5.4 um the spine's lowest rows, below its first VDD strap on M6, drew
# their current up the M5 straps from one side only and read 2.10% on VDD after the clock tree of run
# top_pad_v7 (placement estimates); at 2.7 um the same database read 1.88% and 1.87%, a tile the worst
# (runs/top_ir.rst). M5 carried about 8% of its tracks in the global route.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 repeats with the tile pitch, 24 pairs to a tile, with a VDD and a VSS strap just to either side
# of every tile's middle. The IR analysis draws a tile's current at the middle of its M6 pin straps, and
# a tile whose middle fell halfway between two straps read 3 mV more than its neighbours.
set block [ord::get_db_block]
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set tile_wests {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ccx_tile"} {
    lappend tile_wests [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set tile_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  }
}
set tile_wests [lsort -real -unique $tile_wests]
set m7_pitch [expr {([lindex $tile_wests 1] - [lindex $tile_wests 0]) / 24}]
set tile_middle [expr {[lindex $tile_wests 0] + $tile_width / 2}]
set m7_offset [expr {fmod($tile_middle - (0.544 + 0.512) / 2 - $core_west, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch [format %.3f $m7_pitch] \
  -offset [format %.3f $m7_offset] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
# Thirteen M9 straps of one rail, 3 um apart, cover each column of the 50 um bump array, whose columns
# alternate VSS and VDD from the west, and five of them lie under the pad. M9 is at most 2 um wide, and
# pdngen leaves out a strap that comes within 2 um of another stripe's, so each band is one stripe of
# the repeated net. The outer straps are 18 um from the column's centre, which keeps the bands of the
# first and last columns inside the core. The array is centred on the die (scripts/bump_sources.tcl),
# and a stripe's offset counts from the core's west edge to the centre of its first strap.
set die_box [$block getDieArea]
set die_width [ord::dbu_to_microns [$die_box dx]]
set columns [expr {int(($die_width - 16.0) / 50.0) + 1}]
set first_column [expr {[ord::dbu_to_microns [$die_box xMin]] + ($die_width - ($columns - 1) * 50.0) / 2}]
foreach {net column} [list VSS $first_column VDD [expr {$first_column + 50.0}]] {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 100.0 \
    -offset [format %.3f [expr {$column - 18.0 - $core_west}]] -nets [lrepeat 13 $net]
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
