# Static IR drop of the routed top, its tiles drawing their own workload power

set temporary {}
proc fail {message} {
  file delete {*}$::temporary
  puts "FAIL  top_ir: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc input_file {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
  return $file
}

proc positive {name {default ""}} {
  set value [setting $name $default]
  if {![string is double -strict $value] || $value <= 0} {
    fail "$name must be a positive number ($value)"
  }
  return $value
}

# Inputs
set odb [input_file [setting TOP_IR_ODB]]
set spef [input_file [setting TOP_IR_SPEF]]
set libs [lmap lib [setting TOP_IR_LIBS] {input_file $lib}]
set bumps [input_file [setting TOP_IR_BUMPS signoff/ccx_top.bumps.toml]]
set platform_rc [input_file [setting FLOW_HOME]/platforms/asap7/setRC.tcl]
set tile_watts [positive TOP_IR_TILE_POWER_W]
set scale [positive TOP_IR_SCALE 1.0]
set limit_pct [positive TOP_IR_LIMIT_PCT]
set results [setting TOP_IR_RESULTS]
set supply 0.63
set limit_mv [expr {$limit_pct / 100.0 * $supply * 1000.0}]

file mkdir $results
set report $results/top_ir.txt
file delete $results/VDD.voltage.csv $results/VSS.voltage.csv $report

# Feed points under the bumps
set stream [open $bumps]
set line_number 0
set rail ""
array set points {VDD {} VSS {}}
while {[gets $stream line] >= 0} {
  incr line_number
  set text [string trim $line]
  if {$rail eq ""} {
    if {$text eq "" || [string index $text 0] eq "#" || $text eq "\[power\]" ||
        [regexp {^include = "[^"]+"$} $text] || [regexp {^sources\.(VDD|VSS) = \[$} $text -> rail]} {
      continue
    }
  } elseif {$text eq "\]"} {
    set rail ""
    continue
  } elseif {[regexp {^\["(\w+)", ([0-9.]+), ([0-9.]+)\],?$} $text -> layer x y] &&
            [string is double -strict $x] && [string is double -strict $y]} {
    lappend points($rail) [list $layer $x $y]
    continue
  }
  close $stream
  fail "$bumps:$line_number: cannot parse '$text'"
}
close $stream
if {$rail ne ""} {
  fail "$bumps: the list of $rail feed points is not closed"
}
foreach rail {VDD VSS} {
  if {![llength $points($rail)]} {
    fail "$bumps gives no feed point of $rail"
  }
}

# Liberty of the slow corner: standard cells and the tile's view
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# The platform gives M1 to M7 and the vias their resistance, the project's own file M8 and M9.
source $platform_rc
source flow/scripts/top_layer_rc.tcl

# Tiles
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ccx_tile"} continue
  lappend tiles [$inst getName]
  foreach rail {VDD VSS} {
    set iterm [$inst findITerm $rail]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $rail} {
      fail "[$inst getName]/$rail is not on net $rail"
    }
  }
}
set tiles [lsort $tiles]
if {$tiles ne [lmap index {0 1 2 3 4 5 6 7} {string cat u_tile $index}]} {
  fail "ccx_top holds the tiles {$tiles}, not u_tile0 to u_tile7"
}

# Each point must lie on the top layer of its own rail's grid, where psm attaches every source.
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail "$odb has no net $rail"
  }
  set top_level 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set level [[$wire getTechLayer] getRoutingLevel]
      if {$level > $top_level} {
        set top_level $level
        set top_layer [[$wire getTechLayer] getName]
        set straps {}
      }
      if {$level == $top_level} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {!$top_level} {
    fail "$odb has no grid on $rail"
  }

  set channel [file tempfile vsrc($rail) top_ir_$rail.vsrc]
  lappend temporary $vsrc($rail)
  foreach point $points($rail) {
    lassign $point layer x y
    set on_strap 0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$x * $um >= $x1 && $x * $um <= $x2 && $y * $um >= $y1 && $y * $um <= $y2} {
        set on_strap 1
        break
      }
    }
    if {$layer ne $top_layer || !$on_strap} {
      close $channel
      fail "$bumps: $rail feed point ($x, $y) on $layer lies on no $rail strap of $top_layer,\
        the top layer of its grid"
    }
    # A square of 0.1 um, so that psm ties each point to the node of the strap at it or the nearest one
    puts $channel [format "%.4f,%.4f,0.1,%.4f" $x $y [expr {$rail eq "VDD" ? $supply : 0.0}]]
  }
  close $channel
}

# Clocks of the functional mode, of which power needs only the periods
foreach {clock period} {core_clk 1176.5 mem_clk 1876.2} {
  set port [get_ports -quiet $clock]
  if {$port eq ""} {
    fail "ccx_top has no port $clock"
  }
  create_clock -name $clock -period $period $port
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
read_spef $spef

# Every pin of the top's own cells that is not a clock switches once a core_clk cycle. That is the
# rate of the crossbars' data under the workload's alternating patterns, and the crossbars hold most
# of the top's cells. The line-fill queue, the memory port and the router port switch far less.
set activity 1.0
set_power_activity -global -activity $activity -duty 0.5

set scene [sta::cmd_scene]
set top_watts [lindex [sta::design_power $scene] 3]
if {![string is double -strict $top_watts] || $top_watts <= 0} {
  fail "OpenSTA gives the top's cells a power of '$top_watts'"
}

# Tile power
# psm adds a power set here to the one that OpenSTA gives the instance, rather than replacing it, so
# only the tiles get one. Their Liberty view carries none. psm draws each tile's current at the tile's
# centre, from the middle of each of its M6 pin straps.
foreach tile $tiles {
  set view_watts [lindex [sta::instance_power [get_cells $tile] $scene] 3]
  if {$view_watts != 0.0} {
    fail "the Liberty view of $tile gives it $view_watts W, which psm would add to the tile's own power"
  }
  if {[catch {set_pdnsim_inst_power -inst $tile -power $tile_watts} message]} {
    fail "cannot set the power of $tile: $message"
  }
}
set total_watts [expr {$top_watts + [llength $tiles] * $tile_watts}]

# Analysis per rail
# The top's cells take their power from OpenSTA alone, so psm solves at the workload's power and the
# drops are scaled afterwards, which is exact since the static solve is linear in the currents.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set header "Instance,Terminal,Layer,X location,Y location,Voltage"
set lines {}
set failed 0
foreach rail {VDD VSS} {
  close [file tempfile psm_path top_ir_$rail.csv]
  lappend temporary $psm_path
  if {[catch {tee -variable psm_log \
        "analyze_power_grid -net $rail -vsrc $vsrc($rail) -voltage_file $psm_path"} message]} {
    fail "psm on $rail: $message"
  }
  file delete $vsrc($rail)

  # psm's total must hold the tiles' power, or a tile was left out.
  if {![regexp {Total power\s*:\s*(\S+)\s*W} $psm_log -> psm_watts] || ![string is double -strict $psm_watts]} {
    fail "psm reported no total power on $rail"
  }
  if {abs($psm_watts - $total_watts) > 0.01 * $total_watts} {
    fail [format "psm drew %.4f W on %s, not the %.4f W of the top's cells and tiles" $psm_watts $rail $total_watts]
  }

  # Scaled map, its worst drop and each tile's
  set stream [open [input_file $psm_path]]
  if {[gets $stream] ne $header} {
    close $stream
    fail "$psm_path does not begin with '$header'"
  }
  set voltage_file $results/$rail.voltage.csv
  set output [open $voltage_file w]
  puts $output $header
  set line_number 1
  set worst {-1}
  array unset tile_drop
  while {[gets $stream line] >= 0} {
    incr line_number
    set fields [split $line ,]
    lassign $fields inst_name terminal layer x y volts
    if {[llength $fields] != 6 || $inst_name eq "" || $terminal eq "" || ![string is double -strict $x] ||
        ![string is double -strict $y] || ![string is double -strict $volts]} {
      close $stream
      close $output
      file delete $voltage_file
      fail "$psm_path:$line_number: cannot parse '$line'"
    }
    set drop [expr {($rail eq "VDD" ? $supply - $volts : $volts) * $scale}]
    puts $output [format "%s,%s,%s,%s,%s,%.6f" $inst_name $terminal $layer $x $y \
      [expr {$rail eq "VDD" ? $supply - $drop : $drop}]]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $inst_name $terminal $x $y]
    }
    if {$inst_name in $tiles && $terminal eq $rail} {
      set tile_drop($inst_name) $drop
    }
  }
  close $stream
  close $output
  file delete $psm_path
  foreach tile $tiles {
    if {![info exists tile_drop($tile)]} {
      fail "psm's $rail map has no $rail terminal of $tile"
    }
    set drops($rail,$tile) $tile_drop($tile)
  }

  lassign $worst drop inst_name terminal x y
  set mv [expr {$drop * 1000.0}]
  set passed [expr {$mv <= $limit_mv}]
  if {!$passed} {
    set failed 1
  }
  lappend lines [format "%-5s %s worst drop %.3f mV (%.3f%% of %.2f V) at %s/%s (%s, %s), limit %.2f%% (%.3f mV)" \
    [expr {$passed ? "PASS" : "FAIL"}] $rail $mv [expr {$mv / ($supply * 10.0)}] $supply $inst_name $terminal \
    $x $y $limit_pct $limit_mv]
}

set stream [open $report w]
puts $stream "Static IR drop of ccx_top at the SS corner, power-virus workload, drops at $scale times its power"
puts $stream "Database $odb"
puts $stream "Parasitics $spef"
puts $stream "Feed points $bumps: [llength $points(VDD)] on VDD, [llength $points(VSS)] on VSS"
puts $stream [format "Power at the workload %.3f mW: the top's cells %.3f mW at activity %.2f a core_clk cycle,\
  8 tiles at %.3f mW each" [expr {$total_watts * 1000}] [expr {$top_watts * 1000}] $activity [expr {$tile_watts * 1000}]]
puts $stream [format "Power at %s times the workload %.3f mW" $scale [expr {$total_watts * $scale * 1000}]]
puts $stream ""
puts $stream [join $lines \n]
puts $stream ""
puts $stream [format "%-9s %10s %10s" tile "VDD mV" "VSS mV"]
foreach tile $tiles {
  puts $stream [format "%-9s %10.3f %10.3f" $tile [expr {$drops(VDD,$tile) * 1000}] [expr {$drops(VSS,$tile) * 1000}]]
}
close $stream

puts [join $lines \n]
puts "top_ir: report in $report"
exit $failed
