# Top floorplan: two rows of four tiles around the spine, every tile's port edge facing the spine

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

set tile_master [[ord::get_db] findMaster ccx_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# Channel and spine sizes in whole sites and rows. The tile pitch is also a whole number of M5
# tracks, so that the tiles' M5 pins lie on the top's M5 tracks (9.99 um channels left three
# columns of pins off track). At 64.8 um about 2,300 nets crossed the spine's middle and the detailed
# router did not converge there (run top_step_103); 86.4 um gives a third more tracks along it.
set channel 9.72
set spine 86.4

# A strip along the west edge, from the core_clk pin at the south-west corner up past the spine, holds
# the clock trunk's first buffers beside the pin. Without it the pin lies under tile 4 and the nearest
# site is 130 um away. Its width is a whole number of sites and of M5 tracks, and keeps the die at
# 1.8 to 1 with the taller spine.
set strip 27.648
if {$channel > 10.0} {
  utl::error FLW 940 "channels wider than the specification's 10 um: $channel um"
}
set m5_step [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] 2]
if {[ord::microns_to_dbu [expr {$tile_width + $channel}]] % $m5_step != 0} {
  utl::error FLW 943 "tile pitch [expr {$tile_width + $channel}] um is not a whole number of M5 tracks"
}
if {[ord::microns_to_dbu [expr {$core_x + $strip}]] % $m5_step != 0} {
  utl::error FLW 944 "the first tile column at [expr {$core_x + $strip}] um is not on an M5 track"
}

# Top row in the tile's own frame, bottom row mirrored, so both port edges face the spine
for {set k 0} {$k < 8} {incr k} {
  set column [expr {$k % 4}]
  set x [expr {$core_x + $strip + $column * ($tile_width + $channel)}]
  if {$k < 4} {
    place_macro -macro_name u_tile$k -location [list $x [expr {$core_y + $tile_height + $spine}]] -orientation R0 -exact
  } else {
    place_macro -macro_name u_tile$k -location [list $x $core_y] -orientation MX -exact
  }
  [$block findInst u_tile$k] setPlacementStatus FIRM
}
