# Top ECO, seventh round: the tile timed through its derated views, the clock leaves and data nets over the
# slew limits, and the top's earliest clock pins
#
# Run by the Makefile after the sixth round (flow/ccx_top/eco7.mk). It reads 5_9_eco.odb with an extraction of
# its own (eco_extract.tcl) and writes 5_10_eco.odb. What it changes, each for a cause read on run
# top_held_events (runs/top_eco_round7.rst):
# 1. Clock pins over ECO_LEAF_SLEW ps at SS. The third round's leaf step had put five line-fill registers
#    spread over the queue on one buffer, and once the later rounds had routed every net again the farthest,
#    u_linefill.beat_words[119], read 84.8 ps at TT against sign-off's 60. Each leaf's pins over the limit
#    are grouped by place, at most ECO_LEAF_RADIUS um from the group's first pin, and each group goes onto a
#    buffer of the leaf buffer's master at its centre, fed from the net above the leaf, so that it keeps the
#    leaf's depth. A leaf buffer left with no load is removed.
# 2. Data nets with a pin over ECO_SLEW_TARGET ps at SS. The driver is sized up within its family and
#    threshold voltage to the first size that brings the net under the target (hold33964, a BUFx2 hold
#    buffer, drove three repeaters' inputs to 330.8 ps at SS).
# 3. The top registers named in ECO_CLOCK_DELAY, whose clock pins were the earliest of the complex in flat
#    timing (526.1 ps against a latest of 676.9 ps), each get a buffer of ECO_CLOCK_DELAY_MASTER between
#    their leaf and their clock pin, beside the register.
# 4. Setup and hold are repaired on the extraction (eco_util.tcl), now with the tile's part of each boundary
#    path as sign-off times it inside the tile.
# 5. ECO_GRID_TCL, where set, is sourced to add power straps on M8 and M9, which carry no signal.
# New nets have no extraction, so the round's own slack and slew for them leave out their wires; the figures
# after the round are the finishing stage's, sign-off's and flat timing's.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

source [file join [file dirname [info script]] eco_util.tcl]
source [file join [file dirname [info script]] top_pre_grt.tcl]
set block [ord::get_db_block]

# The worst path over all groups at each corner, and the endpoints under 0 at any corner
proc eco7_worst {label} {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      set text [expr {$path eq "" ? "no path" : [format "%.2f ps at %s" \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]}]
      eco_note "$label, $corner, worst $delay: $text"
    }
  }
  eco_note "$label: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold\
    endpoints under 0"
}

proc eco7_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc eco7_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# A new instance's name, numbered on from those that earlier rounds left
proc eco7_name {stem} {
  set index 0
  while {[[ord::get_db_block] findInst ${stem}_$index] ne "NULL"} { incr index }
  return ${stem}_$index
}

eco_begin
eco7_worst before
set rewired {}

# 1. Clock leaves
set over {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(ECO_LEAF_SLEW)} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set leaf [$iterm getNet]
  set buffer [eco7_driver $leaf]
  if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    eco_note "[get_full_name $pin]: its clock net [$leaf getName] has no buffer driver, left"
    continue
  }
  eco_note [format "%s: %.1f ps at SS on %s" [get_full_name $pin] [get_property $pin slew_max] [$leaf getName]]
  dict lappend over [$leaf getName] $iterm
}
set radius [ord::microns_to_dbu $::env(ECO_LEAF_RADIUS)]
set leaf_buffers 0
dict for {leaf_name iterms} $over {
  set leaf [$block findNet $leaf_name]
  set leaf_buffer [eco7_driver $leaf]
  set parent [[$leaf_buffer findITerm A] getNet]
  # Groups by place: each pin joins the first group whose first pin lies within the radius.
  set groups {}
  foreach iterm $iterms {
    lassign [eco7_centre $iterm] x y
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g 0] x0 y0
      if {abs($x - $x0) + abs($y - $y0) <= $radius} {
        lset groups $g [concat [lindex $groups $g] [list [list $x $y $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list [list $x $y $iterm]] }
  }
  foreach group $groups {
    set name [eco7_name eco_leaf_buffer]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member x y iterm
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend rewired $net
    incr leaf_buffers
    eco_note "$name: [llength $group] registers of $leaf_name, from [$parent getName]"
  }
  lappend rewired $parent
  set loads 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0} {
    eco_note "[$leaf_buffer getName]: no register left on $leaf_name, removed"
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf
  } else {
    lappend rewired $leaf
  }
}
eco_note "clock: [dict size $over] leaves over $::env(ECO_LEAF_SLEW) ps at SS, $leaf_buffers new leaf buffers"

# 2. Data slew
proc eco7_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}
proc eco7_allowed {name} {
  if {[regexp {^SDFHx[234]_} $name]} { return 1 }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 0 }
  }
  return 1
}
set families {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![regexp {^([A-Za-z0-9]+x)[0-9]+f?_(ASAP7_75t_[A-Z]+)$} [$master getName] -> stem vt]} continue
    if {![eco7_allowed [$master getName]]} continue
    dict lappend families "$stem $vt" [list [expr {[$master getWidth] * [$master getHeight]}] $master]
  }
}
set sized 0
set left 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} continue
  set clocked 0
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    if {[llength [get_property $pin clocks]] > 0} { set clocked 1; break }
  }
  if {$clocked} continue
  set worst [eco7_net_slew $net]
  if {$worst <= $::env(ECO_SLEW_TARGET)} continue
  set driver [eco7_driver $net]
  if {$driver eq "NULL" || [[$driver getMaster] isBlock]
      || ![regexp {^([A-Za-z0-9]+x)[0-9]+f?_(ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> stem vt]
      || ![dict exists $families "$stem $vt"]} {
    eco_note [format "%s: %.0f ps at SS, no driver to size, left" [$net getName] $worst]
    incr left
    continue
  }
  set before [[$driver getMaster] getName]
  set area [expr {[[$driver getMaster] getWidth] * [[$driver getMaster] getHeight]}]
  set now $worst
  foreach candidate [lsort -integer -index 0 [dict get $families "$stem $vt"]] {
    if {[lindex $candidate 0] <= $area} continue
    if {![$driver swapMaster [lindex $candidate 1]]} continue
    set now [eco7_net_slew $net]
    if {$now <= $::env(ECO_SLEW_TARGET)} break
  }
  if {[[$driver getMaster] getName] ne $before} {
    incr sized
    if {[$driver getPlacementStatus] eq "FIRM"} { $driver setPlacementStatus PLACED }
  }
  if {$now > $::env(ECO_SLEW_TARGET)} { incr left }
  eco_note [format "%s: %s %s to %s, %.0f to %.0f ps" [$net getName] [$driver getName] $before \
    [[$driver getMaster] getName] $worst $now]
}
eco_note "data: $sized drivers sized up, $left nets still over $::env(ECO_SLEW_TARGET) ps"

# 3. Clock delay on the earliest registers
set delay_master [[ord::get_db] findMaster $::env(ECO_CLOCK_DELAY_MASTER)]
if {$delay_master eq "NULL"} {
  utl::error FLW 994 "ECO_CLOCK_DELAY_MASTER $::env(ECO_CLOCK_DELAY_MASTER) is no master"
}
set delayed 0
foreach register $::env(ECO_CLOCK_DELAY) {
  set cell [get_cells -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $register]]
  if {[llength $cell] != 1} {
    utl::error FLW 995 "ECO_CLOCK_DELAY names $register, which is not one instance"
  }
  set inst [sta::sta_to_db_inst $cell]
  set iterm [$inst findITerm CLK]
  set leaf [$iterm getNet]
  set before [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_max_rise]
  set name [eco7_name eco_clock_delay]
  set buffer [odb::dbInst_create $block $delay_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $buffer setLocation {*}[eco7_centre $iterm]
  $buffer setPlacementStatus PLACED
  lappend rewired $leaf $net
  incr delayed
  eco_note [format "%s: clock through %s, %.1f ps at SS before" $register $name $before]
}
eco_note "clock: $delayed registers delayed"

# 4. Repair on the extracted parasitics
eco7_worst "after the edits"
eco_repair
eco7_worst "after repair, on the extraction and estimates for new wires"

# 5. Grid
if {[info exists ::env(ECO_GRID_TCL)] && $::env(ECO_GRID_TCL) ne ""} {
  source $::env(ECO_GRID_TCL)
}

if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
  eco_note "trial: stopped before routing"
  close $::eco_report
  exit
}
eco_route $rewired

# M8 blockage out again
source [file join [file dirname [info script]] top_post_drt.tcl]
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_REPORT_STEM).odb
