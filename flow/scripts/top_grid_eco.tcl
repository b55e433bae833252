# Top grid ECO on M8 and M9: more metal of the far rail between each tile's middle and that rail's bumps
#
# Sourced by the eighth ECO round (flow/scripts/top_eco8.tcl) with the routed top loaded, which then writes the
# database. On the finished database of run top_held_events, signoff's IR check read 2.0586% on VDD and 2.0232%
# on VSS without it, and 1.4416% and 1.5138% with it (runs/top_eco_round7.rst); the worst nodes then move to
# tiles 4 and 0, whose middles lie in a gap between bands and which it leaves alone.
#
# signoff draws each tile's current at the tile's middle. Where one rail's bump band lies over that middle,
# the other rail reaches it only along M8, from the pad straps of its own bands 40 to 46 um away, and M8 is
# at its rule limit (2.0 um straps 1.0 um apart, the two rails alternating). That M8 run was most of the
# top's drop at tiles 7 and 3 (VDD) and 2 and 6 (VSS). For every band that covers a tile's middle, the
# other rail gets:
#   1. three new M9 straps in each 12 um gap beside the band, continuing its own neighbouring band at the
#      bands' 3 um pitch and stopping 3 um short of the covering band;
#   2. over the tile rows, the covering rail's M8 track from past the tile's middle to the far edge of
#      the other rail's next band, so that rail has both M8 tracks there.
# Every bump band keeps its thirteen straps and the feed points, and the covering rail keeps its M8 track
# over the tile's middle. Shapes and vias copy pdngen's: 2.0 um M9 straps at least 1.0 um apart, M8
# pieces 2.0 um wide and 1.0 um apart end to end, and the grid's own M8-M9 (cut pitch 0.114) and M7-M8
# via arrays. The top routes signals up to M7 only, so no signal wire is touched, and M7 and the layers
# below keep their shapes (only M7-M8 vias move with the M8 pieces). Source it once only.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set strap_width [expr {2 * $um}]
set strap_pitch [expr {3 * $um}]

# Grid shapes and via arrays
proc read_grid {} {
  global block m7 m8 m9 via78 via89 straps
  array unset straps
  foreach net_name {VDD VSS} {
    foreach layer {M7 M8 M9} { set straps($net_name,$layer) {} }
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} continue
          if {[[$via getBottomLayer] getName] eq "M7"} { set via78 $via }
          if {[[$via getBottomLayer] getName] eq "M8"} { set via89 $via }
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer in {M7 M8 M9}} {
          lappend straps($net_name,$layer) [list $wire [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
}
read_grid
set strap_bottom [lindex $straps(VDD,M9) 0 2]
set strap_top [lindex $straps(VDD,M9) 0 4]

# Bump bands: runs of one net's M9 straps at the 3 um pitch
set bands {}
foreach net_name {VDD VSS} {
  set lefts [lsort -integer -unique [lmap strap $straps($net_name,M9) { lindex $strap 1 }]]
  set first [lindex $lefts 0]
  set last $first
  foreach left [concat [lrange $lefts 1 end] [expr {1 << 40}]] {
    if {$left - $last != $strap_pitch} {
      lappend bands [list $net_name $first [expr {$last + $strap_width}]]
      set first $left
    }
    set last $left
  }
}
set bands [lsort -integer -index 1 $bands]

# Tile middles and rows
set middles {}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ccx_tile"} continue
  set box [$inst getBBox]
  lappend middles [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend rows [list [$box yMin] [$box yMax]]
}
set middles [lsort -integer -unique $middles]
set rows [lsort -unique $rows]

proc other_net {net_name} { expr {$net_name eq "VDD" ? "VSS" : "VDD"} }
proc net_swire {net_name} { lindex [[[ord::get_db_block] findNet $net_name] getSWires] 0 }
proc net_pin {net_name} { lindex [[lindex [[[ord::get_db_block] findNet $net_name] getBTerms] 0] getBPins] 0 }

# An M9 strap is also a box of its net's pin, as pdngen -pins M9 makes it
proc add_m9_strap {net_name x1} {
  global block m9 strap_width strap_bottom strap_top straps via89
  set x2 [expr {$x1 + $strap_width}]
  odb::dbSBox_create [net_swire $net_name] $m9 $x1 $strap_bottom $x2 $strap_top STRIPE
  odb::dbBox_create [net_pin $net_name] $m9 $x1 $strap_bottom $x2 $strap_top
  foreach strap $straps($net_name,M8) {
    lassign $strap wire bx1 by1 bx2 by2
    if {$bx1 <= $x1 && $bx2 >= $x2} {
      odb::dbSBox_create [net_swire $net_name] $via89 [expr {($x1 + $x2) / 2}] [expr {($by1 + $by2) / 2}] STRIPE
    }
  }
}

# M9: gap straps
set covers {}
foreach middle $middles {
  set index [lsearch -exact [lmap band $bands { expr {[lindex $band 1] <= $middle && $middle <= [lindex $band 2]} }] 1]
  if {$index < 0} continue
  lassign [lindex $bands $index] cover_net cover_left cover_right
  set far_net [other_net $cover_net]
  lappend covers [list $middle $index]
  foreach side {-1 1} {
    lassign [lindex $bands [expr {$index + $side}]] net_name left right
    if {$net_name ne $far_net} continue
    for {set count 1} {$count <= 3} {incr count} {
      if {$side < 0} {
        add_m9_strap $far_net [expr {$right - $strap_width + $count * $strap_pitch}]
      } else {
        add_m9_strap $far_net [expr {$left - $count * $strap_pitch}]
      }
    }
  }
}
read_grid

# M9 gaps next to a point
set m9_edges [lsort -integer -index 1 [concat $straps(VDD,M9) $straps(VSS,M9)]]
proc gap_after {x} {
  global m9_edges
  foreach strap $m9_edges { if {[lindex $strap 3] >= $x} { return [lindex $strap 3] } }
}
proc gap_before {x} {
  global m9_edges
  foreach strap [lreverse $m9_edges] { if {[lindex $strap 1] <= $x} { return [lindex $strap 1] } }
}

# M8: the covering rail's track between the middle and the far rail's next bands
set conversions {}
foreach cover $covers {
  lassign $cover middle index
  lassign [lindex $bands $index] cover_net cover_left cover_right
  set centre [expr {($cover_left + $cover_right) / 2}]
  set east [expr {[gap_after [expr {max($centre + 7 * $um, $middle + $um)}]] + $um}]
  set west [expr {[gap_before [expr {min($centre - 7 * $um, $middle - $um)}]] - $um}]
  if {$index + 1 < [llength $bands]} { lappend conversions [list $cover_net $east [lindex $bands [expr {$index + 1}] 2]] }
  if {$index > 0} { lappend conversions [list $cover_net [lindex $bands [expr {$index - 1}] 1] $west] }
}

proc add_m8_piece {net_name x1 y1 x2 y2} {
  global m8 straps via78 via89
  set swire [net_swire $net_name]
  odb::dbSBox_create $swire $m8 $x1 $y1 $x2 $y2 STRIPE
  set y [expr {($y1 + $y2) / 2}]
  foreach {layer via} [list M7 $via78 M9 $via89] {
    foreach strap $straps($net_name,$layer) {
      lassign $strap wire sx1 sy1 sx2 sy2
      if {$sx1 >= $x1 && $sx2 <= $x2} { odb::dbSBox_create $swire $via [expr {($sx1 + $sx2) / 2}] $y STRIPE }
    }
  }
}

foreach net_name {VDD VSS} {
  set pieces [lsort -integer -index 1 [lmap conversion $conversions {
    if {[lindex $conversion 0] ne $net_name} continue
    set conversion
  }]]
  if {![llength $pieces]} continue
  set far_net [other_net $net_name]
  foreach strap $straps($net_name,M8) {
    lassign $strap wire x1 y1 x2 y2
    if {![llength [lmap row $rows { if {$y1 < [lindex $row 0] || $y2 > [lindex $row 1]} continue; set row }]]} continue
    # the strap and its vias are replaced by pieces of both nets, 1.0 um apart
    set y [expr {($y1 + $y2) / 2}]
    foreach via_wire [[net_swire $net_name] getWires] {
      if {![$via_wire isVia] || [$via_wire getBlockVia] eq "NULL"} continue
      lassign [$via_wire getViaXY] via_x via_y
      if {$via_y == $y && $via_x >= $x1 && $via_x <= $x2 && [[[$via_wire getBlockVia] getTopLayer] getName] in {M8 M9}} {
        odb::dbSBox_destroy $via_wire
      }
    }
    odb::dbSBox_destroy $wire
    set at $x1
    foreach piece $pieces {
      lassign $piece - from to
      if {$from - $um - $at >= $strap_width} { add_m8_piece $net_name $at $y1 [expr {$from - $um}] $y2 }
      add_m8_piece $far_net $from $y1 [expr {min($to, $x2)}] $y2
      set at [expr {$to + $um}]
    }
    if {$x2 - $at >= $strap_width} { add_m8_piece $net_name $at $y1 $x2 $y2 }
  }
}
