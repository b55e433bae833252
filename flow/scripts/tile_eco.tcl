# Tile ECO on the routed database: the last violations of the routed tile, fixed with its routes kept
#
# Run by the Makefile after the route stage (ORFS 'run', RUN_SCRIPT). It reads 5_3_fillcell.odb and writes
# 5_4_eco.odb, so that a second run starts from the same routed database. The finishing stage does not read
# it yet: its detailed route has not been seen to converge.
#
# What it changes, each for a cause read in the routed tile's sign-off run (runs/tile_budget.rst):
# 1. Crossbar outputs whose launch register misses the port budget are clocked from the net above their
#    leaf buffer (useful skew, about 30 ps earlier), where the register's own input has the slack to give.
#    The tree builder has no such setting; the same is the useful skew of 'signoff help closing'.
# 2. Each macro clock buffer sits over a ground strap: placed at its macro's clock pin, it sat at the dead
#    end of a row's rail, 2 um from the nearest M5 strap, and was the tile's worst VSS drop.
# 3. Setup and hold are repaired on extracted parasitics, each corner reading its own copy: hold to the
#    margin that the plan keeps for flat timing, since the top's paths add their own spread.
# Only new, resized, moved or rewired cells move; every net that they touch is routed again. The parasitics
# come from tile_eco_extract.tcl; the figures after the ECO are the finishing stage's and sign-off's.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set skew_slack $::env(ECO_SKEW_SLACK)
set skew_input_slack $::env(ECO_SKEW_INPUT_SLACK)
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
proc note {text} {
  global report
  puts $report $text
  utl::info FLW 990 $text
}

proc worst {corner delay} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner] 0]
  return "[format %.2f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
}

proc slacks {label} {
  foreach corner $::env(CORNERS) {
    note "$label, $corner: setup [worst $corner max]; hold [worst $corner min]"
  }
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
# Port budgets follow the tree. The constraints are read once the extraction is, since they take the clock's
# reference pin from the mean arrival at the registers: read on estimates, they took a pin 8.4 ps earlier at
# SS than sign-off's, and the ECO saw rq_out_valid at -26.4 ps where sign-off reads -16.4 ps.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
slacks before

remove_fillers
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set rewired {}

# 1. Useful skew at the crossbar outputs
set moved_registers 0
foreach port [get_ports {rq_out_valid rq_out_data[*] rt_out_valid rt_out_data[*]}] {
  set path [lindex [find_timing_paths -to $port -path_delay max -corner slow] 0]
  if {$path eq ""} continue
  # A path found here is freed by the next search, so its figures are read at once.
  set port_slack [get_property $path slack]
  if {$port_slack >= $skew_slack} continue
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} continue
  set inst [sta::sta_to_db_inst [$start instance]]
  set name [$inst getName]
  set clock_iterm [$inst findITerm CLK]
  set leaf [$clock_iterm getNet]
  set leaf_buffer NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  if {$leaf_buffer eq "NULL" || ![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
    note "$name: its clock net [$leaf getName] has no buffer driver, left"
    continue
  }
  set input_slack inf
  foreach pin [get_pins -of_objects [$start instance]] {
    if {[get_property $pin lib_pin_name] ni {D SI}} continue
    set input_path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    if {$input_path ne ""} { set input_slack [expr {min($input_slack, [get_property $input_path slack])}] }
  }
  if {$input_slack < $skew_input_slack} {
    note "$name: input slack [format %.1f $input_slack] ps, left on its leaf"
    continue
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  $clock_iterm disconnect
  $clock_iterm connect $parent
  lappend rewired $leaf $parent
  incr moved_registers
  note [format "%s (%s %.1f ps): clock from %s, not %s" $name [get_full_name $port] \
    $port_slack [$parent getName] [$leaf getName]]
}

# 2. Macro clock buffers over a ground strap
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc over_macro {x y0 y1} {
  foreach box $::macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} { return 1 }
  }
  return 0
}
set ground_straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
    set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
    if {[over_macro $x [$wire yMin] [$wire yMax]]} continue
    lappend ground_straps [list $x [$wire yMin] [$wire yMax]]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {![string match macro_clock_buffer_* [$inst getName]]} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  set best {}
  foreach strap $ground_straps {
    lassign $strap x y0 y1
    if {$y < $y0 || $y > $y1} continue
    if {$best eq "" || abs($x - $centre) < abs($best - $centre)} { set best $x }
  }
  if {$best eq ""} {
    utl::error FLW 991 "[$inst getName] has no M5 ground strap over its row"
  }
  set x [expr {$best - [$box getDX] / 2}]
  set x [expr {$x - $x % $site_width}]
  note [format "%s: from x %.3f to %.3f um, over the ground strap at %.3f um" [$inst getName] \
    [expr {[$box xMin] / 1000.0}] [expr {$x / 1000.0}] [expr {$best / 1000.0}]]
  $inst setLocation $x $y
}

# 3. Repair on the extracted parasitics; the nets edited above keep the wires of before until they are routed
slacks "after skew"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only what changed moves in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
      || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    dict set changed $name $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    dict set changed $name $inst
  }
  if {[string match macro_clock_buffer_* $name]} {
    note [format "%s: legal at x %.3f um" $name [expr {[lindex [$inst getLocation] 0] / 1000.0}]]
  }
}
note "[dict size $changed] cells new, resized or moved; $moved_registers registers clocked one level up"

dict for {name inst} $changed { lappend rewired {*}[signal_nets $inst] }

# Wires over a new or moved cell: they were routed across empty rows, and left in place they short the
# cell's pins. A run that rerouted only the nets of the changed cells kept about 310 violations through
# four passes of the detailed router. Every net whose wire crosses such a cell is routed again too.
set boxes {}
dict for {name inst} $changed {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL"} continue
  # The pins' box stands for the wire's, which the Tcl interface does not give
  set bounds [$net getTermBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$bounds xMin] < $x1 && [$bounds xMax] > $x0 && [$bounds yMin] < $y1 && [$bounds yMax] > $y0} {
      lappend rewired $net
      incr crossing
      break
    }
  }
}
note "$crossing nets with wires across the changed cells"

# Cells beside a changed cell. A run without them stopped in its third pass with DRT-1231 (a fill-queue
# flop's D pin without an access point), as its neighbours' new shapes had closed the pin's last access.
set halo [ord::microns_to_dbu 1.0]
set beside 0
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]] || [[$inst getMaster] isBlock]
      || [[$inst getMaster] getType] ne "CORE"} continue
  set bounds [$inst getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$bounds xMin] < $x1 + $halo && [$bounds xMax] > $x0 - $halo
        && [$bounds yMin] < $y1 + $halo && [$bounds yMax] > $y0 - $halo} {
      lappend rewired {*}[signal_nets $inst]
      incr beside
      break
    }
  }
}
note "$beside cells beside the changed cells have their nets routed again"
set rewired [lsort -unique $rewired]
foreach net $rewired {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "[llength $rewired] nets routed again"
# The incremental global route, started on a database read from disk, routes every net again (259,075
# guides, as many as the first route). Only the nets without wires keep their guides, so that the
# detailed router has those alone to route.
global_route -end_incremental
set dirty {}
foreach net $rewired { dict set dirty [$net getName] 1 }
foreach net [$block getNets] {
  if {![dict exists $dirty [$net getName]] && ![$net isSpecial]} { $net clearGuides }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -drc_report_iter_step 1 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set stream [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
note "detailed routing left $violations violations"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
