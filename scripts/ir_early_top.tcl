# Early static IR drop of the top grid at SRAM power alone

set top_odb [expr {[info exists ::env(IR_TOP_ODB)] ? $::env(IR_TOP_ODB) : "build/ccx_top/results/asap7/ccx_top/base/3_place.odb"}]
set tile_odb [expr {[info exists ::env(IR_TILE_ODB)] ? $::env(IR_TILE_ODB) : "build/ccx_tile/results/asap7/ccx_tile/base/3_place.odb"}]
set results [expr {[info exists ::env(IR_RESULTS)] ? $::env(IR_RESULTS) : "build/scratch/ir"}]
file mkdir $results

proc fail {message} {
  puts "IR EARLY FAIL: $message"
  exit 1
}

# Limit and SRAM powers from the specification's limits
set limits_file signoff/ccx_top.limits.toml
if {[catch {open $limits_file} channel]} {
  fail "cannot read $limits_file"
}
set limits [read $channel]
close $channel
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  fail "no ir_drop_pct in $limits_file"
}
if {![regexp -line {^macro_mw\s*=\s*\{([^\}]*)\}} $limits -> macro_list]} {
  fail "no macro_mw in $limits_file"
}
set macro_mw [dict create]
foreach entry [split $macro_list ,] {
  if {![regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $entry -> name value]} {
    fail "cannot parse macro_mw entry '$entry'"
  }
  dict set macro_mw $name $value
}
if {[info exists ::env(IR_LIMIT_PCT)]} {
  set limit_pct $::env(IR_LIMIT_PCT)
}
set supply 0.63
set limit_mv [expr {$limit_pct / 100.0 * $supply * 1000.0}]

# SRAM macros of the placed tile
set tile_db [odb::dbDatabase_create]
if {[catch {odb::read_db $tile_db $tile_odb} message]} {
  fail "cannot read $tile_odb: $message"
}
set tile_block [[$tile_db getChip] getBlock]
set tile_die [$tile_block getDieArea]
set tile_macros {}
set tile_mw 0.0
foreach inst [$tile_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![dict exists $macro_mw $name]} {
    fail "macro [$inst getName] ($name) has no SRAM power"
  }
  set box [$inst getBBox]
  lappend tile_macros [list [$inst getName] [dict get $macro_mw $name] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set tile_mw [expr {$tile_mw + [dict get $macro_mw $name]}]
}
puts [format "Tile SRAMs: %d macros, %.1f mW" [llength $tile_macros] $tile_mw]

# Top database
read_db $top_odb
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set um [$block getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance. We take signoff's 0.4 ohm per square for both, a little
# above the extraction rules (0.34 and 0.36 ohm per square at the minimum width).
set upper_sheet_resistance [expr {[info exists ::env(IR_UPPER_OHM_PER_SQUARE)] ? $::env(IR_UPPER_OHM_PER_SQUARE) : 0.4}]
foreach layer_name {M8 M9} {
  [$tech findLayer $layer_name] setResistance $upper_sheet_resistance
}

# Cells not yet placed draw nothing here
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        $iterm disconnect
      }
    }
  }
}

# Tile frame to top frame
proc to_top {inst x1 y1 x2 y2} {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
    MX { return [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
    MY { return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
    R180 { return [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]] }
    default { fail "tile [$inst getName] has orientation [$inst getOrient]" }
  }
}

proc wire_rects {net layer_name} {
  set rects {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
        lappend rects [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $rects
}

set tile_master [$db findMaster ccx_tile]
if {$tile_master eq "NULL"} {
  fail "no ccx_tile in $top_odb"
}
if {[$tile_master getWidth] != [$tile_die dx] || [$tile_master getHeight] != [$tile_die dy]} {
  puts [format "Warning: the top's tile is %.3f x %.3f um, the placed tile %.3f x %.3f um" \
    [expr {[$tile_master getWidth] / double($um)}] [expr {[$tile_master getHeight] / double($um)}] \
    [expr {[$tile_die dx] / double($um)}] [expr {[$tile_die dy] / double($um)}]]
}

# Sink cell: one M6 pin of each rail, centred on a via from the top's M7 strap to a tile pin. It is
# read as LEF, since a master made in odb alone has no cell in the timing network and psm crashes.
set sink_lef $results/ir_sink.lef
set channel [open $sink_lef w]
puts $channel "VERSION 5.8 ;
MACRO ir_sink
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 0.2 BY 0.2 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 0 0.2 0.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 0 0.2 0.2 ;
    END
  END VSS
END ir_sink
END LIBRARY"
close $channel
read_lef $sink_lef
set sink_master [$db findMaster ir_sink]
set sink_size [$sink_master getWidth]

# Each macro's current is shared evenly between the crossings of the top's M7 straps with the tile's
# M6 pins above it. The tile itself is disconnected: psm would join all its pins at one node, a short
# across the tile that hides the drop between macros.
set sinks {}
foreach tile [$block getInsts] {
  if {[$tile getMaster] ne $tile_master} {
    continue
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set iterm [$tile findITerm $net_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      fail "[$tile getName]/$net_name is not on $net_name"
    }
    $iterm disconnect

    set crossings {}
    set straps [wire_rects $net M7]
    foreach mpin [[$tile_master findMTerm $net_name] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[[$pin_box getTechLayer] getName] ne "M6"} {
          continue
        }
        lassign [to_top $tile [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] px1 py1 px2 py2
        foreach strap $straps {
          lassign $strap sx1 sy1 sx2 sy2
          if {$sx1 >= $px1 && $sx2 <= $px2 && $sy1 <= $py1 && $sy2 >= $py2} {
            lappend crossings [list [expr {($sx1 + $sx2) / 2}] [expr {($py1 + $py2) / 2}]]
          }
        }
      }
    }
    if {[llength $crossings] == 0} {
      fail "no M7 strap of $net_name crosses a pin of [$tile getName]"
    }

    foreach macro $tile_macros {
      lassign $macro macro_name mw mx1 my1 mx2 my2
      lassign [to_top $tile $mx1 $my1 $mx2 $my2] mx1 my1 mx2 my2
      # Crossings over the macro, else the nearest ones (a narrow macro can fall between straps)
      set distances {}
      foreach crossing $crossings {
        lassign $crossing cx cy
        set dx [expr {max($mx1 - $cx, 0, $cx - $mx2)}]
        set dy [expr {max($my1 - $cy, 0, $cy - $my2)}]
        lappend distances [expr {hypot($dx, $dy)}]
      }
      set nearest_distance [tcl::mathfunc::min {*}$distances]
      set nearest {}
      foreach crossing $crossings distance $distances {
        if {$distance <= $nearest_distance + 1} {
          lappend nearest $crossing
        }
      }
      foreach crossing $nearest {
        lappend sinks [list $net_name [$tile getName] $macro_name [expr {$mw / 1000.0 / [llength $nearest]}] {*}$crossing]
      }
    }
  }
}

foreach net_name {VDD VSS} {
  set count($net_name) 0
  set watts($net_name) 0.0
}
foreach sink $sinks {
  lassign $sink net_name tile_name macro_name watt x y
  set index $count($net_name)
  set inst [odb::dbInst_create $block $sink_master ir_sink_${net_name}_$index]
  $inst setLocation [expr {$x - $sink_size / 2}] [expr {$y - $sink_size / 2}]
  $inst setPlacementStatus FIRM
  [$inst findITerm $net_name] connect [$block findNet $net_name]
  set_pdnsim_inst_power -inst [$inst getName] -power $watt
  incr count($net_name)
  set watts($net_name) [expr {$watts($net_name) + $watt}]
}
set tile_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    incr tile_count
  }
}
foreach net_name {VDD VSS} {
  puts [format "%s: %d sinks, %.1f mW over %d tiles" $net_name $count($net_name) [expr {$watts($net_name) * 1000}] $tile_count]
  if {abs($watts($net_name) * 1000 - $tile_count * $tile_mw) > 0.01} {
    fail "$net_name sinks carry [expr {$watts($net_name) * 1000}] mW, not [expr {$tile_count * $tile_mw}]"
  }
}

# Bumps: a 50 um array centred on the die, with VDD and VSS alternating by column and VSS in the
# west column. Each rail is fed at its own M9 straps under the 16 um pad.
set bump_pitch [expr {50 * $um}]
set pad [expr {16 * $um}]
set m9_straps {}
foreach net_name {VDD VSS} {
  foreach rect [wire_rects [$block findNet $net_name] M9] {
    lappend m9_straps [list $net_name {*}$rect]
  }
}
set columns [expr {([$die dx] - $pad) / $bump_pitch + 1}]
set rows [expr {([$die dy] - $pad) / $bump_pitch + 1}]
set column_x [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $bump_pitch) / 2}]
set row_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $bump_pitch) / 2}]

set feed_problems {}
foreach net_name {VDD VSS} {
  set bumps($net_name) {}
  set unfed($net_name) 0
}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$column_x + $column * $bump_pitch}]
  set net_name [expr {$column % 2 == 0 ? "VSS" : "VDD"}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$row_y + $row * $bump_pitch}]
    set fed 0
    foreach strap $m9_straps {
      lassign $strap strap_net x1 y1 x2 y2
      if {$strap_net eq $net_name && $x1 < $x + $pad / 2 && $x2 > $x - $pad / 2 && $y1 <= $y && $y2 >= $y} {
        set fed 1
      }
    }
    if {$fed} {
      lappend bumps($net_name) [list $x $y]
    } else {
      incr unfed($net_name)
    }
  }
}
foreach net_name {VDD VSS} {
  set total [expr {[llength $bumps($net_name)] + $unfed($net_name)}]
  puts [format "%s: %d bumps, %d with no %s strap under the pad" $net_name $total $unfed($net_name) $net_name]
  if {$unfed($net_name) > 0} {
    lappend feed_problems "$unfed($net_name) of $total $net_name bumps have no $net_name M9 strap under the pad"
  }
}

# Analysis per rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failures $feed_problems
set worst_rail ""
set worst_mv -1
foreach net_name {VDD VSS} {
  if {[llength $bumps($net_name)] == 0} {
    puts "$net_name: not analysed, no bump reaches it"
    continue
  }
  set vsrc_file $results/$net_name.vsrc
  set channel [open $vsrc_file w]
  foreach bump $bumps($net_name) {
    lassign $bump x y
    puts $channel [format "%.3f,%.3f,%.3f,%.3f" [expr {$x / double($um)}] [expr {$y / double($um)}] \
      [expr {$pad / double($um)}] [expr {$net_name eq "VDD" ? $supply : 0.0}]]
  }
  close $channel

  set voltage_file $results/$net_name.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net_name -vsrc $vsrc_file -voltage_file $voltage_file

  # Worst drop at the sinks, from the voltage file
  if {[catch {open $voltage_file} channel]} {
    fail "psm wrote no $voltage_file"
  }
  gets $channel
  set worst_v ""
  set lines 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "cannot parse '$line' in $voltage_file"
    }
    lassign $fields inst_name - - x y volts
    if {![string match ir_sink_* $inst_name]} {
      continue
    }
    incr lines
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$worst_v eq "" || $drop > $worst_v} {
      set worst_v $drop
      set worst_at "$x $y"
    }
  }
  close $channel
  if {$lines != $count($net_name)} {
    fail "$voltage_file has $lines of $count($net_name) sinks"
  }
  set mv [expr {$worst_v * 1000}]
  set pct [expr {$worst_v / $supply * 100}]
  set verdict [expr {$mv <= $limit_mv ? "pass" : "FAIL"}]
  puts [format "IR %s: worst drop %.2f mV (%.3f%% of %.2f V) at (%s) um, limit %.2f mV (%.2f%%): %s" \
    $net_name $mv $pct $supply $worst_at $limit_mv $limit_pct $verdict]
  if {$mv > $limit_mv} {
    lappend failures [format "%s drops %.2f mV, over %.2f mV" $net_name $mv $limit_mv]
  }
  if {$mv > $worst_mv} {
    set worst_mv $mv
    set worst_rail $net_name
  }
}

# Drop map of the worst rail on M7, where the tiles are fed. The heat map takes its settings only
# once a first image has started the off-screen renderer, so the map is saved twice.
if {$worst_rail ne ""} {
  set ::env(QT_QPA_PLATFORM) offscreen
  set picture $results/ir_early_top.png
  save_image -resolution 0.5 $picture
  gui::set_heatmap IRDrop Net $worst_rail
  gui::set_heatmap IRDrop Layer M7
  gui::set_heatmap IRDrop ShowLegend 1
  save_image -resolution 0.5 -display_option {{Layers/*} false} -display_option {{Nets/*} false} \
    -display_option {{Misc/Scale bar} true} -display_option {{Heat Maps/IR Drop} true} $picture
  puts "Drop map of $worst_rail: $picture"
}

if {[llength $failures] > 0} {
  fail [join $failures "; "]
}
puts "IR EARLY PASS"
