# Register groups of the spine, placed on legal sites ahead of global placement

# Each tile's crossbar output registers and its reset flop stand in rows of the spine beside its port
# edge, and the router port's registers at the west end. They are fixed before global placement,
# which then draws the logic that they connect to. Everything that a grant reaches in its own cycle
# stays free: the input buffers, their traversal stages and credit registers, and the arbiters. A
# grant goes from an output's arbiter back to the input's pop and credit in the cycle of the request,
# so with the input buffers held beside their own tiles that loop crossed the spine twice and missed
# by 200 to 300 ps. Left free, they gather in the middle with the arbiters, and only the tile's output
# flop and the traversal into the output register cross the spine, once each.
# The groups were first placement regions. Global placement stalled in them more than once: after the
# regions had settled, the rest of the spine stayed at 87% overflow while the density penalty grew
# without bound.

set block [ord::get_db_block]

# Spine between the two rows of tiles
set spine_low 0
set spine_high inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ccx_tile"} continue
  set box [$inst getBBox]
  if {[regexp {u_tile[0-3]$} [$inst getName]]} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
}

# The channels between the bottom row's tiles lose their rows and taps. Port buffers, repeaters and
# tie cells of the memory port were placed at the channels' foot, and from there a wire could reach its
# pin over the neighbouring tile only along the die's edge, where no horizontal layer is free (run
# top_spread_route). The west strip keeps its rows for the clock trunk.
set first_tile_x inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ccx_tile"} {
    set first_tile_x [expr {min($first_tile_x, [[$inst getBBox] xMin])}]
  }
}
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $spine_low && [$box xMin] >= $first_tile_x} {
    lappend channel_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbRow_destroy $row
  }
}
set channel_taps 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  foreach box $channel_rows {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      odb::dbInst_destroy $inst
      incr channel_taps
      break
    }
  }
}
utl::info FLW 946 "[llength $channel_rows] rows and $channel_taps taps taken out of the channels below the spine"

# The detailed placer pads every cell with CELL_PAD_IN_SITES_DETAIL_PLACEMENT sites on either side, taps
# too, and fails on fixed cells whose pads meet (DPL-0011: 49 registers one site from a tap), so the
# groups keep twice that gap to what is placed.
set ::cell_pad [expr {2 * ([info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0)}]

# Occupied sites in each row: taps and anything else placed so far. The flow sources this file
# inside a procedure, so what the procedures share is global.
set ::rows {}
foreach row [$block getRows] {
  dict set ::rows [lindex [$row getOrigin] 1] $row
}
set ::occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {intervals x0 x1} {
  foreach interval $intervals {
    lassign $interval low high
    if {$x0 < $high && $x1 > $low} {
      return 0
    }
  }
  return 1
}

# Places the instances in site order along the rows whose origins are listed, within x0 to x1, taking
# about the fraction fill of each row's sites
proc place_in_rows {insts row_ys x0 x1 {fill 1.0}} {
  global rows occupied
  set remaining $insts
  foreach y $row_ys {
    if {![llength $remaining]} break
    set row [dict get $rows $y]
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set x [expr {$origin_x + (($x0 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set intervals [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set pad [expr {$::cell_pad * $site_width}]
    while {[llength $remaining]} {
      set inst [lindex $remaining 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $x1} break
      if {![free_at $intervals [expr {$x - $pad}] [expr {$x + $width + $pad}]]} {
        incr x $site_width
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend intervals [list $x [expr {$x + $width}]]
      set remaining [lrange $remaining 1 end]
      incr x [expr {int(ceil($width / $fill / $site_width)) * $site_width}]
    }
    dict set occupied $y $intervals
  }
  if {[llength $remaining]} {
    utl::error FLW 945 "[llength $remaining] registers found no site, first [[lindex $remaining 0] getName]"
  }
}

# Instances whose names start with one of the prefixes, in name order. The database keeps the
# netlist's escapes before brackets, which the prefixes leave out.
proc instances_of {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend found [list $name $inst]
        break
      }
    }
  }
  if {![llength $found]} {
    utl::error FLW 946 "no instance starts with [lindex $prefixes 0]"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# The groups take half the sites of their rows. Packed solid in run top_step_103, the router port's
# 1,032 flops filled 10 um bins to 92 to 100%, and those bins held 15% of the 9,945 violations that
# three passes of detailed routing left.
set ::register_fill 0.5
# The router port's block takes a third of its rows' sites. At half, global placement filled the gaps
# with the port's logic and clock buffers, and its 10 um bins held 72 to 82% of their area in cells
# (run top_tall_spine, global route), the densest of the top; the same block held the most violations
# of top_step_103's detailed route.
set router_fill 0.33

# Bands beside the tiles, inset from the tile's ends and kept off its edge, so that port and repair
# buffers can still be legalized along the edge
set margin [ord::microns_to_dbu 2.7]
set inset [ord::microns_to_dbu 5.4]
set band [ord::microns_to_dbu 10.8]
set row_ys [lsort -integer [dict keys $::rows]]
foreach inst [$block getInsts] {
  if {![regexp {^u_tile(\d)$} [$inst getName] -> k]} continue
  set prefixes {}
  foreach xbar {u_request_xbar u_return_xbar} {
    lappend prefixes $xbar.g_output\[$k\].word $xbar.g_output\[$k\].valid $xbar.g_output\[$k\].u_output_gate.
  }
  lappend prefixes u_reset.tile_rst_n\[$k\]
  set registers [instances_of $prefixes]

  set box [$inst getBBox]
  set x0 [expr {[$box xMin] + $inset}]
  set x1 [expr {[$box xMax] - $inset}]
  if {$k < 4} {
    set band_rows [lsort -integer -decreasing [lmap y $row_ys {
      expr {$y < $spine_high - $margin && $y >= $spine_high - $margin - $band ? $y : [continue]}
    }]]
  } else {
    set band_rows [lmap y $row_ys {
      expr {$y >= $spine_low + $margin && $y < $spine_low + $margin + $band ? $y : [continue]}
    }]
  }
  place_in_rows $registers $band_rows $x0 $x1 $::register_fill

  # Each crossbar's output gate changes places with the register nearest the centre of its group. Placed
  # in name order, the gates stood at one end of their group, and in run top_column_roots the return
  # crossbar's ICGx1 for tile 5 took 136 ps to drive its gated tree's first buffer. An ICGx1 is narrower
  # than a scan flop, so the gate fits any flop's site, but a flop fits the gate's only where the gap
  # after it is free: on the wider die a gate placed just before a tap took a flop over the tap
  # (DPL-0033). Such a flop goes to the free site nearest the gate's in the same row.
  foreach xbar {u_request_xbar u_return_xbar} {
    set gate [lindex [instances_of [list $xbar.g_output\[$k\].u_output_gate.]] 0]
    set flops [instances_of [list $xbar.g_output\[$k\].word $xbar.g_output\[$k\].valid]]
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $flops]}]
    set centre_y [expr {$sum_y / [llength $flops]}]
    lassign [$gate getLocation] gate_x gate_y
    set others {}
    foreach interval [dict get $::occupied $gate_y] {
      if {[lindex $interval 0] != $gate_x} { lappend others $interval }
    }
    set nearest [lindex $flops 0]
    set best inf
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $flop
      }
    }
    lassign [$nearest getLocation] flop_x flop_y
    set flop_width [[$nearest getMaster] getWidth]
    set site_width [[[dict get $::rows $gate_y] getSite] getWidth]
    set new_x ""
    for {set x $x0} {$x + $flop_width <= $x1} {incr x $site_width} {
      if {[free_at $others [expr {$x - $::cell_pad * $site_width}] [expr {$x + $flop_width + $::cell_pad * $site_width}]]
          && ($new_x eq "" || abs($x - $gate_x) < abs($new_x - $gate_x))} {
        set new_x $x
      }
    }
    if {$new_x eq ""} {
      utl::error FLW 947 "no free site for [$nearest getName] in the row of [$gate getName]"
    }
    set gate_orient [$gate getOrient]
    set flop_orient [$nearest getOrient]
    foreach inst [list $gate $nearest] {
      $inst setPlacementStatus PLACED
    }
    $gate setOrient $flop_orient
    $gate setLocation $flop_x $flop_y
    $nearest setOrient $gate_orient
    $nearest setLocation $new_x $gate_y
    foreach inst [list $gate $nearest] {
      $inst setPlacementStatus FIRM
    }
    dict set ::occupied $gate_y [list {*}$others [list $new_x [expr {$new_x + $flop_width}]]]
    set box [$gate getBBox]
    dict set ::occupied $flop_y [lmap interval [dict get $::occupied $flop_y] {
      expr {[lindex $interval 0] == $flop_x ? [list $flop_x [$box xMax]] : $interval}
    }]
  }
  utl::info FLW 942 "u_tile$k: [llength $registers] registers beside the tile"
}

# Router port registers at the west end of the spine, in the middle rows. The tile event buffers are
# among them, so that an east tile's event crosses the spine as a plain wire into its buffer and the
# merge stays beside the port. With only the port's own registers held there, the buffers drifted to
# the middle and the merge into rtr_out_data missed by 458 ps.
set registers [instances_of {u_router_port.}]
set core_x [[$block getCoreArea] xMin]
set middle [expr {($spine_low + $spine_high) / 2}]
set middle_rows [lsort -integer -command [list apply {{middle a b} {
  expr {abs($a - $middle) - abs($b - $middle)}
}} $middle] [lmap y $row_ys {expr {$y > $spine_low && $y < $spine_high ? $y : [continue]}}]]
place_in_rows $registers $middle_rows [expr {$core_x + $band}] [expr {$core_x + 6 * $band}] $router_fill
utl::info FLW 942 "router port: [llength $registers] registers at the west end"
