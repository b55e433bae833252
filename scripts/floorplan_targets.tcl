# Floorplan targets of the final databases: tile utilization, channels, outline and SLVT share

set failures 0
proc verdict {name passed detail} {
  global failures
  puts [format "%-5s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    set value [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]
    puts "FAIL  floorplan_targets: $name names no file ($value)"
    exit 1
  }
  return $::env($name)
}

proc limit {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# Databases
proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}
set tile [open_block [input_file FLOORPLAN_TILE_ODB]]
set top [open_block [input_file FLOORPLAN_TOP_ODB]]
if {[$tile getName] ne "ccx_tile" || [$top getName] ne "ccx_top"} {
  puts "FAIL  floorplan_targets: expected ccx_tile and ccx_top, got [$tile getName] and [$top getName]"
  exit 1
}

# Cells of one level
# Fill and decap cells (LEF class CORE SPACER) are left out and well taps and tie cells are counted,
# as in the flow's own area report.
proc census {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  return [dict create cells $cells slvt $slvt cell_area $cell_area macro_area $macro_area]
}
set tile_cells [census $tile]
set top_cells [census $top]

# Tile utilization
# The flow's report_design_area divides standard cells and macros together by the core, which is
# how the plan sizes the tile for 54%. The share of the core left beside the macros is printed too.
set dbu [$tile getDbUnitsPerMicron]
set core [$tile getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area [dict get $tile_cells cell_area]
set macro_area [dict get $tile_cells macro_area]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set beside_macros [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
# The band of 2 points around the target is ours.
set target [limit FLOORPLAN_UTILIZATION_PCT 54]
verdict utilization [expr {abs($utilization - $target) <= 2.0}] \
  [format "%.1f%% (target %s%% +/- 2), cells %.0f and macros %.0f um2 in %.0f um2 of core" \
    $utilization $target $cell_area $macro_area $core_area]
puts [format "      %-18s %.1f%% of the core beside the macros" cells_alone $beside_macros]

# Tiles at the top
set dbu [$top getDbUnitsPerMicron]
set tiles {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "ccx_tile"} {
    lappend tiles $inst
  }
}
verdict tile_instances [expr {[llength $tiles] == 8}] "[llength $tiles] instances of ccx_tile"

# Channels between neighbours in a row
# Each tile's channel is the gap to the nearest tile on its east side that shares part of its
# height. The spine between the two rows is designed space and not a channel.
set channel_cap [limit FLOORPLAN_CHANNEL_UM 10]
set channels {}
set gaps {}
foreach inst $tiles {
  set box [$inst getBBox]
  set gap ""
  foreach other $tiles {
    set other_box [$other getBBox]
    if {[$other_box xMin] <= [$box xMin]} continue
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    set distance [expr {double([$other_box xMin] - [$box xMax]) / $dbu}]
    if {$gap eq "" || $distance < $gap} {
      set gap $distance
      set neighbour [$other getName]
    }
  }
  if {$gap ne ""} {
    lappend channels [format "%s-%s %.2f" [$inst getName] $neighbour $gap]
    lappend gaps $gap
  }
}
set gaps [lsort -real $gaps]
set widest [expr {[llength $gaps] ? [format %.2f [lindex $gaps end]] : "none"}]
verdict channels [expr {[llength $gaps] && [lindex $gaps 0] >= 0.0 && [lindex $gaps end] <= $channel_cap}] \
  "widest $widest um (at most $channel_cap): [join [lsort -dictionary $channels] {, }]"

# Top outline
# The specification asks for about 2:1. The bounds of 1.8 to 2.2 are ours.
set die [$top getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$width / $height}]
verdict aspect_ratio [expr {$aspect >= 1.8 && $aspect <= 2.2}] \
  [format "%.2f:1 (%.1f x %.1f um, within 1.8 to 2.2)" $aspect $width $height]

# SLVT share per level and over the complex
set slvt_cap [limit FLOORPLAN_SLVT_PCT 28]
set copies [llength $tiles]
set complex_slvt [expr {[dict get $top_cells slvt] + $copies * [dict get $tile_cells slvt]}]
set complex_cells [expr {[dict get $top_cells cells] + $copies * [dict get $tile_cells cells]}]
foreach {name slvt cells} [list slvt_tile [dict get $tile_cells slvt] [dict get $tile_cells cells] \
                               slvt_top [dict get $top_cells slvt] [dict get $top_cells cells] \
                               slvt_complex $complex_slvt $complex_cells] {
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  verdict $name [expr {$cells > 0 && $share <= $slvt_cap}] \
    [format "%.1f%% (at most %s%%): %d of %d cells" $share $slvt_cap $slvt $cells]
}

if {$failures} {
  puts "floorplan_targets: $failures failed"
  exit 1
}
puts "floorplan_targets: all passed"
