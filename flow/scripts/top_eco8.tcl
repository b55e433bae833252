# Top ECO, eighth round: buffers at the tile outputs whose loads see slow edges, drivers of slow data nets
# swapped to their low-threshold twin, and the power grid's M8 and M9 reworked for the top's static IR drop,
# on the seventh round's routed database
#
# Run by the Makefile after the seventh round (flow/ccx_top/eco8.mk). It reads 5_10_eco.odb with an extraction
# of its own (eco_extract.tcl) and writes 5_11_eco.odb. Slews count at the standard cells' pins only, as in
# sign-off's slew check: a tile's view gives its own pins no limit.
# 1. A net driven by a tile's output with a pin over ECO_SLEW_TARGET ps at SS gets a buffer of ECO_REPEATER on
#    the row place nearest the tile's pin, which then drives the net's loads. Through the derated views the
#    tile's outputs to the router port read up to 321 ps at the port's buffers on the seventh round's trial,
#    since each view now carries the tile's own wire behind its driver (runs/top_eco_round7.rst).
# 2. Any other such net whose driver has a twin of lower threshold voltage (the same footprint and pins in
#    the next library: R to L) gets that twin. On run top_held_events the hold buffer hold33964 (HB4xp67,
#    which has no larger size) drove three repeaters of a memory-port chain to 330.8 ps against the 320 ps
#    limit, and the seventh round's sizing step, which keeps the threshold, left it.
# 3. The changed nets are routed again (eco_util.tcl, ECO_REROUTE), and hold is checked, not repaired.
# 4. ECO_GRID_TCL is sourced: M8 and M9 carry no signal on the top, so their shapes change without a route.
# The figures after the round are the finishing stage's and sign-off's.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

source [file join [file dirname [info script]] eco_util.tcl]
set block [ord::get_db_block]
# ECO_TILE_BUFFERS = 0 leaves part 1 out, and with it every route: the round then changes thresholds and the
# grid only, on the routed wires as they stand.
set route $::env(ECO_TILE_BUFFERS)
if {$route} {
  source [file join [file dirname [info script]] top_pre_grt.tcl]
  eco_begin
} else {
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_REPORT_STEM).spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
  eco_slacks before
}
set rewired {}

# 1. Threshold swaps
# Only the standard cells' pins count, as in sign-off's slew check: a tile's view gives its pins no slew
# limit (the broadcast configuration inputs read up to 825 ps at the tiles' pins on the round's trial).
proc eco8_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "ccx_tile"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set repeater_master [[ord::get_db] findMaster $::env(ECO_REPEATER)]
set repeater_width [$repeater_master getWidth]
proc eco8_nearest_row {x y} {
  set best ""
  foreach box $::row_boxes {
    lassign $box x0 y0 x1 y1
    set cx [expr {min(max($x, $x0), $x1 - $::repeater_width)}]
    set cy [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $y0] }
  }
  return [lrange $best 1 2]
}
set buffered 0
set swapped 0
set left 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[get_nets -quiet [$net getName]] eq ""} continue
  set worst [eco8_net_slew $net]
  if {$worst <= $::env(ECO_SLEW_TARGET)} continue
  set driver NULL
  set driver_iterm NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; set driver_iterm $iterm }
  }
  if {$driver eq "NULL"} {
    eco_note [format "%s: %.0f ps at SS, driven by a port, left" [$net getName] $worst]
    incr left
    continue
  }
  if {[[$driver getMaster] isBlock] && !$route} {
    eco_note [format "%s: %.0f ps at SS, driven by %s/%s, left" [$net getName] $worst [$driver getName] \
      [[$driver_iterm getMTerm] getName]]
    incr left
    continue
  }
  if {[[$driver getMaster] isBlock]} {
    # 1. A buffer at the tile's pin
    lassign [$driver_iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 998 "[$driver getName]/[[$driver_iterm getMTerm] getName] has no pin shape"
    }
    set name eco_tile_buffer_0
    for {set index 0} {[$block findInst eco_tile_buffer_$index] ne "NULL"} {incr index} {}
    set name eco_tile_buffer_$index
    set buffer [odb::dbInst_create $block $repeater_master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    $driver_iterm disconnect
    $driver_iterm connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[eco8_nearest_row $x $y]
    $buffer setPlacementStatus PLACED
    lappend rewired $net $inner
    incr buffered
    eco_note [format "%s: %.0f ps at SS, %s after %s/%s" [$net getName] $worst $name [$driver getName] \
      [[$driver_iterm getMTerm] getName]]
    continue
  }
  set before [[$driver getMaster] getName]
  set twin ""
  if {[regexp {^(.*_ASAP7_75t_)R$} $before -> stem]} {
    set twin [[ord::get_db] findMaster ${stem}L]
  }
  if {$twin eq "" || $twin eq "NULL"} {
    eco_note [format "%s: %.0f ps at SS, %s %s has no lower-threshold twin, left" [$net getName] $worst \
      [$driver getName] $before]
    incr left
    continue
  }
  if {![$driver swapMaster $twin]} {
    utl::error FLW 996 "[$driver getName]: $before could not be swapped to [$twin getName]"
  }
  set now [eco8_net_slew $net]
  incr swapped
  if {$now > $::env(ECO_SLEW_TARGET)} { incr left }
  eco_note [format "%s: %s %s to %s, %.0f to %.0f ps" [$net getName] [$driver getName] $before [$twin getName] \
    $worst $now]
}
eco_note "data: $buffered tile outputs buffered, $swapped drivers swapped to their lower-threshold twin,\
  $left nets over $::env(ECO_SLEW_TARGET) ps left"
# A faster driver or a new buffer changes the slack, and this round repairs nothing.
foreach delay {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  eco_note [format "after the edits, worst %s slack over the corners: %.2f ps, new wires estimated" $delay $worst]
  if {$worst < 0} {
    utl::error FLW 997 "the edits leave a $delay slack of $worst ps"
  }
}
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
  eco_note "trial: stopped before routing"
  close $::eco_report
  exit
}
# eco_route ends the report with the router's count and writes the database; the round goes on after it.
if {$route} {
  eco_route $rewired
  set ::eco_report [open $::env(REPORTS_DIR)/$::env(ECO_REPORT_STEM).txt a]
  source [file join [file dirname [info script]] top_post_drt.tcl]
} else {
  eco_note "no signal routed"
}

# 2. Grid
proc eco8_grid_shapes {} {
  set counts {}
  foreach net_name {VDD VSS} {
    foreach layer {M8 M9} { dict set counts "$net_name $layer" 0 }
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [[$wire getTechLayer] getName]
        if {$layer in {M8 M9}} { dict incr counts "$net_name $layer" }
      }
    }
  }
  return $counts
}
set shapes_before [eco8_grid_shapes]
source $::env(ECO_GRID_TCL)
dict for {key count} [eco8_grid_shapes] {
  eco_note "grid: $key shapes [dict get $shapes_before $key] before, $count after"
}

eco_note "grid: M8 and M9 reworked"
close $::eco_report
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_REPORT_STEM).odb
