# Tile macro placement, in the tile's own frame with the port edge to the south

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

proc macros_of {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 901 "expected $count instances of $master_name named $pattern, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# place_macro moves each macro by less than a track so that its pins lie on the routing tracks of
# their layer (M4). Placed off track with -exact, a tenth of the SRAM pins had no access point and
# detailed routing stopped on them (DRT-0419, DRT-0255). A macro that the move pushes past the core's
# north edge goes back down by one M4 track.
set track_step [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]

proc place_at {inst x y orientation} {
  global core_x core_y block track_step
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orientation
  set overshoot [expr {[[$inst getBBox] yMax] - [[$block getCoreArea] yMax]}]
  if {$overshoot > 0} {
    lassign [$inst getLocation] placed_x placed_y
    set placed_y [expr {$placed_y - $track_step * int(ceil(double($overshoot) / $track_step))}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] \
      -location [list [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y]] \
      -orientation $orientation -exact -allow_overlap
  }
}

# Macro sizes
set bank_width 16.72
set bank_height 42.0
set icache_width 16.72
set icache_height 84.0
set regfile_width 8.36
set regfile_height 33.6
set tag_height 11.2

# Every macro keeps its M4 supply stripes horizontal and turns its pins (left edge in R0) to the logic.
# A macro edge is either on the core edge or at least 14 um from it, because shorter rows get no taps.

# Instruction-cache data in a column at the west edge, pins east
set icache_data [macros_of fakeram_256x128 * 1]
place_at $icache_data 0 [expr {$core_height - $icache_height}] MY

# Bank macros along the port edge, two pairs facing the bank logic between them
set port_strip 14.0
set channel 6.48
set bank [macros_of fakeram_256x64 *u_sram* 4]
set pair_west_x [expr {$icache_width + $channel}]
set pair_east_x [expr {$core_width - 2 * $bank_width - $channel}]
place_at [lindex $bank 0] $pair_west_x $port_strip MY
place_at [lindex $bank 1] [expr {$pair_west_x + $bank_width + $channel}] $port_strip MY
place_at [lindex $bank 2] $pair_east_x $port_strip R0
place_at [lindex $bank 3] [expr {$pair_east_x + $bank_width + $channel}] $port_strip R0

# Register files behind the bank, flush north, facing the execute logic between them
set execute_width 24.0
set regfiles [macros_of fakeregfile_128x64 * 2]
set regfile_east_x [expr {$core_width - $regfile_width}]
place_at [lindex $regfiles 0] [expr {$regfile_east_x - $execute_width - $regfile_width}] \
  [expr {$core_height - $regfile_height}] MY
place_at [lindex $regfiles 1] $regfile_east_x [expr {$core_height - $regfile_height}] R0

# Tag macro flush north, facing the fetch logic beside the instruction-cache data
set fetch_width 20.0
set tag [macros_of fakeram7_64x21 * 1]
place_at $tag [expr {$icache_width + $fetch_width}] [expr {$core_height - $tag_height}] R0

foreach inst [list $icache_data {*}$bank {*}$regfiles $tag] {
  $inst setPlacementStatus FIRM
}
