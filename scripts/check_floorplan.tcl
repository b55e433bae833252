# Floorplan and scan targets of the placed tile, and the routing layers of both levels

set odb [expr {[info exists ::env(TILE_ODB)] ? $::env(TILE_ODB) : "build/ccx_tile/results/asap7/ccx_tile/base/3_place.odb"}]
set tile_config [expr {[info exists ::env(TILE_CONFIG)] ? $::env(TILE_CONFIG) : "flow/ccx_tile/config.mk"}]
set top_config [expr {[info exists ::env(TOP_CONFIG)] ? $::env(TOP_CONFIG) : "flow/ccx_top/config.mk"}]

set failures 0
proc verdict {name passed detail} {
  upvar failures failures
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# The value of an exported make variable, as the config file sets it
proc setting {file name} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
    error "$file does not set $name"
  }
  return $value
}

read_db $odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

# Utilization: cells, taps and macros over the core
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
verdict utilization [expr {abs($utilization - 54.0) <= 2.0}] [format "%.1f%% of %.0f um2 (54%% +/- 2)" $utilization $core_area]

# Macros: on the core edge or at least 14 um from it, turned only by mirroring. A macro moved onto
# its pins' tracks may stand a fraction of a track off the edge, which leaves no room for a row, so
# a gap under one row counts as flush.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set misplaced {}
set turned {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                   [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap < 0 || ([um $gap] >= $row_height && [um $gap] < 14.0)} {
      lappend misplaced "[$inst getName] ([format %.2f [um $gap]] um)"
    }
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend turned "[$inst getName] ([$inst getOrient])"
  }
}
verdict macro_edges [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join $misplaced ", "] : "[llength $macros] macros flush or 14 um clear"}]
verdict macro_orientation [expr {![llength $turned]}] \
  [expr {[llength $turned] ? [join $turned ", "] : "all in R0, MX, MY or R180"}]

# Signal pins on the port edge, which is the south edge in the tile's own frame
set astray {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    incr pins
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        lappend astray [$bterm getName]
      }
    }
  }
}
verdict port_edge [expr {$pins > 0 && ![llength $astray]}] \
  [expr {[llength $astray] ? "off the south edge: [lrange $astray 0 9]" : "$pins pins on the south edge"}]

# Scan chains: scan_in to scan_out through SI and QN, covering every scan flop once

# The next flop's SI or the scan_out port, through the buffers that placement may have added
proc next_in_chain {net scan_out} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    if {$scan_out in [$net getBTerms]} {
      return [list end]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}
set chains 0
set broken {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while 1 {
    set hop [next_in_chain $net $scan_out]
    if {[lindex $hop 0] eq "flop" && [dict exists $scan_flops [lindex $hop 1]] && $length <= [dict size $scan_flops]} {
      dict incr scan_flops [lindex $hop 1]
      incr length
      set net [[[lindex $hop 1] findITerm QN] getNet]
    } else {
      break
    }
  }
  if {$hop eq "end"} {
    incr chains
  } else {
    lappend broken "scan_in\[$index\] after $length flops"
  }
}
set unchained 0
set repeated 0
dict for {inst count} $scan_flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr repeated
  }
}
# The placed tile is stitched, so a tile without chains fails here like a broken one.
set wanted [llength [setting $tile_config SCAN_CHAINS]]
verdict scan_chains [expr {[dict size $scan_flops] && $chains == $wanted && ![llength $broken] && !$unchained && !$repeated}] \
  "$chains of $wanted chains complete, [dict size $scan_flops] scan flops, $unchained left out, $repeated repeated[expr {[llength $broken] ? ", broken: [join $broken {, }]" : ""}]"

# Routing layers: signals up to M6 in the tile and M7 at the top, M8 and M9 for power only
set tile_layer [setting $tile_config MAX_ROUTING_LAYER]
set top_layer [setting $top_config MAX_ROUTING_LAYER]
verdict tile_routing_layer [expr {$tile_layer eq "M6"}] "MAX_ROUTING_LAYER $tile_layer in $tile_config"
verdict top_routing_layer [expr {$top_layer eq "M7"}] "MAX_ROUTING_LAYER $top_layer in $top_config"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 6} {
        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        lappend high "[$net getName] strap on [$layer getName]"
      }
    }
  }
}
verdict tile_layers [expr {![llength $high]}] \
  [expr {[llength $high] ? [join [lrange [lsort -unique $high] 0 9] ", "] : "pins and straps on M6 and below"}]

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
