# Tile pins on the port edge, which faces the spine

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMin]]
set die_y [ord::dbu_to_microns [$die yMin]]
set die_width [ord::dbu_to_microns [$die dx]]

# Clock pin at the middle of the port edge
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_x + $die_width / 2}] $die_y] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# Every other signal pin along the same edge
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "core_clk"} continue
  lappend signal_pins [$bterm getName]
}
set_io_pin_constraint -region bottom:* -pin_names $signal_pins
