# Top pins: core_clk at the southwest corner, router port on the west edge, memory port on the south edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMin]]
set die_y [ord::dbu_to_microns [$die yMin]]
set core [$block getCoreArea]
set core_y [ord::dbu_to_microns [$core yMin]]

set tile_master [[ord::get_db] findMaster ccx_tile]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set spine 86.4

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# core_clk on M7, so that its trunk can cross the bottom-left tile
place_pin -pin_name core_clk -layer M7 -location [list [expr {$die_x + 1.0}] $die_y] \
  -pin_size {0.032 0.256} -force_to_die_boundary

# Router port, resets and scan on the west edge, beside the spine
set spine_low [expr {$core_y + $tile_height}]
set spine_high [expr {$spine_low + $spine}]
set_io_pin_constraint -region left:$spine_low-$spine_high \
  -pin_names [port_names {rtr_* core_rst_n scan_*}]

# Memory port on the south edge, around the central channel; its wires cross the bottom row on M7.
set west [[[ord::get_db_block] findInst u_tile5] getBBox]
set east [[[ord::get_db_block] findInst u_tile6] getBBox]
set middle [ord::dbu_to_microns [expr {([$west xMax] + [$east xMin]) / 2}]]
set_io_pin_constraint -region bottom:[expr {$middle - 90}]-[expr {$middle + 90}] \
  -pin_names [port_names {axi_* mem_clk mem_rst_n}]
