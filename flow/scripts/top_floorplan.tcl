# Top floorplan: two rows of four tiles around the spine, every tile's port edge facing the spine

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

set tile_master [[ord::get_db] findMaster ccx_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# Channel and spine sizes in whole sites and rows
set channel 9.99
set spine 64.8
if {$channel > 10.0} {
  utl::error FLW 940 "channels wider than the specification's 10 um: $channel um"
}

# Top row in the tile's own frame, bottom row mirrored, so both port edges face the spine
for {set k 0} {$k < 8} {incr k} {
  set column [expr {$k % 4}]
  set x [expr {$core_x + $column * ($tile_width + $channel)}]
  if {$k < 4} {
    place_macro -macro_name u_tile$k -location [list $x [expr {$core_y + $tile_height + $spine}]] -orientation R0 -exact
  } else {
    place_macro -macro_name u_tile$k -location [list $x $core_y] -orientation MX -exact
  }
  [$block findInst u_tile$k] setPlacementStatus FIRM
}

# Register guides
# Each tile's crossbar output registers and its reset flop stand in a band of the spine beside its
# port edge, and the router port at the west end. Only the registers and clock gates carry these
# names. Everything that a grant reaches in its own cycle stays free: the input buffers, their
# traversal stages and credit registers, and the arbiters. A grant goes from an output's arbiter
# back to the input's pop and credit in the cycle of the request, so with the input buffers pinned
# beside their own tiles that loop crossed the spine twice and missed by 200 to 300 ps. Left free,
# they gather in the middle with the arbiters, and only the tile's output flop and the traversal
# into the output register cross the spine, once each.
# The detailed placer keeps every other cell out of a guide, so the guides leave strips free along
# the tiles' edges, at the west edge and between the bands, where port and repair buffers can be
# legalized.
# The line-fill queue and the AXI4 side have no guide: the memory port's pins and the fill wires to
# all eight tiles already pull them to the middle, above the port. A guide there stalled global
# placement twice, over the die's centre (where the placer starts the unguided cells) at 90%
# overflow, and as a strip below the centre, whose 4,600 registers never settled.
set band 10.8
set margin 2.7
set inset 5.4
set spine_low [expr {$core_y + $tile_height}]
set spine_high [expr {$spine_low + $spine}]

set guides {}
for {set k 0} {$k < 8} {incr k} {
  set x0 [expr {$core_x + ($k % 4) * ($tile_width + $channel) + $inset}]
  set x1 [expr {$x0 + $tile_width - 2 * $inset}]
  if {$k < 4} {
    set box [list $x0 [expr {$spine_high - $margin - $band}] $x1 [expr {$spine_high - $margin}]]
  } else {
    set box [list $x0 [expr {$spine_low + $margin}] $x1 [expr {$spine_low + $margin + $band}]]
  }
  set prefixes {}
  foreach xbar {u_request_xbar u_return_xbar} {
    lappend prefixes $xbar.g_output\[$k\].word $xbar.g_output\[$k\].valid $xbar.g_output\[$k\].u_output_gate.
  }
  lappend prefixes u_reset.tile_rst_n\[$k\]
  lappend guides [list tile$k $box $prefixes]
}

set inner_low [expr {$spine_low + 2 * $margin + $band}]
set inner_high [expr {$spine_high - 2 * $margin - $band}]
lappend guides [list router [list [expr {$core_x + 10.8}] $inner_low [expr {$core_x + 54.0}] $inner_high] \
  {u_router_port.}]

set groups {}
foreach guide $guides {
  lassign $guide name box prefixes
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  lappend groups [odb::dbGroup_create $region $name] $prefixes
}

# The first guide whose prefix matches takes the instance.
# The database keeps the netlist's escapes before brackets, which the prefixes leave out.
set counts {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach {group prefixes} $groups {
    set matched 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set matched 1
        break
      }
    }
    if {$matched} {
      $group addInst $inst
      dict incr counts [$group getName]
      break
    }
  }
}
foreach {group prefixes} $groups {
  set count [expr {[dict exists $counts [$group getName]] ? [dict get $counts [$group getName]] : 0}]
  if {!$count} {
    utl::error FLW 941 "register guide [$group getName] matches no instance"
  }
  utl::info FLW 942 "register guide [$group getName]: $count instances"
}
