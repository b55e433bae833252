# Spine M5 strap ends below the upper tiles
#
# pdngen runs the VSS straps up to the spine's top M6 strap, 0.153 um from the tiles' M5 pins, and the
# router could not bring a pin's wire past such an end within the M5 spacing and end-of-line rules (406
# of 465 violations in pass 55 of run top_m5_half_route). We cut them back to 0.517 um below the tiles,
# where the VDD straps end, and drop their V5 vias above the cut. That M6 strap keeps its M7 vias, and
# the spine's last rail lies below the cut.

set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set clearance [ord::microns_to_dbu 0.517]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ccx_tile"} continue
  set box [$inst getBBox]
  lappend edges [list [$box yMin] [$box xMin] [$box xMax]]
}
set cut 0
set vias 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    set boxes [$swire getWires]
    foreach box $boxes {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      foreach edge $edges {
        lassign $edge tile_y tile_x0 tile_x1
        set limit [expr {$tile_y - $clearance}]
        if {[$box xMin] < $tile_x0 || [$box xMax] > $tile_x1} continue
        if {[$box yMax] <= $limit || [$box yMax] > $tile_y || [$box yMin] >= $limit} continue
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set shape [$box getWireShapeType]
        set width [expr {$x1 - $x0}]
        # The vias above the cut on this strap
        foreach via $boxes {
          if {![$via isVia]} continue
          if {[$via xMin] >= $x0 && [$via xMax] <= $x1 && [$via yMin] >= $limit && [$via yMax] <= $y1} {
            odb::dbSBox_destroy $via
            incr vias
          }
        }
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $limit $shape
        incr cut
        break
      }
    }
  }
}
if {$cut == 0} {
  utl::error FLW 975 "no M5 strap ends within 0.517 um of a tile's lower edge: the grid has changed"
}
utl::info FLW 976 "$cut M5 strap ends cut back to 0.517 um below the tiles, $vias vias to M6 taken out"
