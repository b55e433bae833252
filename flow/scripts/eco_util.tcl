# Procedures of the ECO stages on a routed database (tile_eco.tcl, top_eco.tcl)
#
# A stage sources this file after load_design, calls eco_begin, makes its changes, and ends with eco_route,
# which legalizes what changed with every other cell locked, routes again the nets that it touches, and
# writes the stage's report. The parasitics come from eco_extract.tcl, run in a session of its own.

set ::eco_report [open $::env(REPORTS_DIR)/$::env(ECO_REPORT_STEM).txt w]

proc eco_note {text} {
  puts $::eco_report $text
  utl::info FLW 990 $text
}

proc eco_worst {corner delay} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner] 0]
  if {$path eq ""} {
    return "no path"
  }
  return "[format %.2f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
}

proc eco_slacks {label} {
  foreach corner $::env(CORNERS) {
    eco_note "$label, $corner: setup [eco_worst $corner max]; hold [eco_worst $corner min]"
  }
}

proc eco_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Reads the extraction for each corner and then the constraints, since they take the clock's reference pin
# from the mean arrival at the registers: read on estimates, they took a pin 8.4 ps earlier at SS than
# sign-off's, and the tile's ECO saw rq_out_valid at -26.4 ps where sign-off reads -16.4 ps.
# Fill cells come out, the incremental global route starts, and each cell's master and place are kept.
proc eco_begin {} {
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_REPORT_STEM).spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
  eco_slacks before
  remove_fillers
  global_route -start_incremental
  set ::eco_before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# The scan flops may grow here: SDF* is on the dont-use list so that synthesis maps to plain flops for the
# scan swap, which also kept the repair from sizing the tile's output registers, whose clock to QN was 92.4 ps
# of the 174.7 ps from clock to port (run tile_eco_reroute).
# ECO_SETUP_ARGS, where set, adds flags to the setup repair.
proc eco_repair {} {
  unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]
  set extra [expr {[info exists ::env(ECO_SETUP_ARGS)] ? $::env(ECO_SETUP_ARGS) : ""}]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap {*}$extra
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# Legalizes and routes what changed. rewired lists nets whose connections the stage changed by hand, and
# the legal place of each cell whose name matches watch is written to the report.
proc eco_route {rewired {watch {}}} {
  set block [ord::get_db_block]
  set before $::eco_before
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
    if {$watch ne "" && [string match $watch $name]} {
      eco_note [format "%s: legal at x %.3f um" $name [expr {[lindex [$inst getLocation] 0] / 1000.0}]]
    }
  }
  eco_note "[dict size $changed] cells new, resized or moved"

  dict for {name inst} $changed { lappend rewired {*}[eco_signal_nets $inst] }

  # ECO_REROUTE = all: every signal net's wires go and the detailed router routes the whole level again
  # from the incremental global route's guides, with the placement kept. On the tile, routing only the
  # nets around the changed cells stopped twice in the router's third pass with DRT-1231 on a flop's D
  # pin whose net had not been touched (runs/tile_eco.rst).
  if {$::env(ECO_REROUTE) eq "all"} {
    global_route -end_incremental
    set count 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
    eco_note "every signal net routed again ($count nets with wires)"
    eco_detailed_route
    return
  }
  if {$::env(ECO_REROUTE) ne "changed"} {
    utl::error FLW 992 "ECO_REROUTE is '$::env(ECO_REROUTE)', not 'all' or 'changed'"
  }

  # Wires over a new or moved cell: they were routed across empty rows, and left in place they short the
  # cell's pins. A tile run that rerouted only the nets of the changed cells kept about 310 violations
  # through four passes of the detailed router. Every net whose wire crosses such a cell is routed again.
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
  eco_note "$crossing nets with wires across the changed cells"

  # Cells beside a changed cell. A tile run without them stopped in its third pass with DRT-1231 (a
  # fill-queue flop's D pin without an access point), as its neighbours' new shapes had closed the pin's
  # last access.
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
        lappend rewired {*}[eco_signal_nets $inst]
        incr beside
        break
      }
    }
  }
  eco_note "$beside cells beside the changed cells have their nets routed again"
  set rewired [lsort -unique $rewired]
  foreach net $rewired {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  eco_note "[llength $rewired] nets routed again"
  # The incremental global route, started on a database read from disk, routes every net again (259,075
  # guides on the tile, as many as its first route). Only the nets without wires keep their guides, so
  # that the detailed router has those alone to route.
  global_route -end_incremental
  set dirty {}
  foreach net $rewired { dict set dirty [$net getName] 1 }
  foreach net [$block getNets] {
    if {![dict exists $dirty [$net getName]] && ![$net isSpecial]} { $net clearGuides }
  }
  eco_detailed_route
}

# Detailed routing, fill and the stage's last report line, then the database
proc eco_detailed_route {} {
  set drc $::env(REPORTS_DIR)/$::env(ECO_REPORT_STEM)_drc.rpt
  detailed_route -output_drc $drc -drc_report_iter_step 1 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  set stream [open $drc]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
  eco_note "detailed routing left $violations violations"
  close $::eco_report
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_REPORT_STEM).odb
}
