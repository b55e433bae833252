# Tile ECO on the routed database: the last violations of the routed tile, fixed with its routes kept
#
# Run by the Makefile after the route stage (ORFS 'run', RUN_SCRIPT). Its first round reads 5_3_fillcell.odb
# and writes 5_4_eco.odb, so that a second run starts from the same routed database; its second round
# (eco2.mk) reads 5_4_eco.odb with its own extraction, moves no clock pin and only repairs.
#
# What it changes, each for a cause read in the routed tile's sign-off run (runs/tile_budget.rst):
# 1. Crossbar outputs whose launch register misses the port budget are clocked ECO_SKEW_LEVELS nets above
#    their own (useful skew), where the register's own input has the slack to give.
#    The tree builder has no such setting.
# 2. Each macro clock buffer sits over a ground strap: placed at its macro's clock pin, it sat at the dead
#    end of a row's rail, 2 um from the nearest M5 strap, and was the tile's worst VSS drop.
# 3. Setup and hold are repaired on extracted parasitics, each corner reading its own copy: hold to the
#    margin that the plan keeps for flat timing, since the top's paths add their own spread.
# Only new, resized, moved or rewired cells move; every net that they touch is routed again (eco_util.tcl).
# The parasitics come from eco_extract.tcl; the figures after the ECO are the finishing stage's and
# sign-off's.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

source [file join [file dirname [info script]] eco_util.tcl]
set block [ord::get_db_block]
set skew_slack $::env(ECO_SKEW_SLACK)
set skew_input_slack $::env(ECO_SKEW_INPUT_SLACK)
eco_begin
set rewired {}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# 1. Useful skew at the crossbar outputs
# The registers that move are hung on a buffer of their own under the net above their leaf. Hung on that
# net itself, 24 registers made it drive 30 loads: their clock pins saw 94.9 ps of slew at TT and the
# other leaves under it came later, so 48 outputs missed their budget (run tile_eco_reroute).
set moves {}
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
    eco_note "$name: its clock net [$leaf getName] has no buffer driver, left"
    continue
  }
  set input_slack inf
  foreach pin [get_pins -of_objects [$start instance]] {
    if {[get_property $pin lib_pin_name] ni {D SI}} continue
    set input_path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    if {$input_path ne ""} { set input_slack [expr {min($input_slack, [get_property $input_path slack])}] }
  }
  if {$input_slack < $skew_input_slack} {
    eco_note "$name: input slack [format %.1f $input_slack] ps, left on its leaf"
    continue
  }
  # A new buffer on the net above the leaf sits at the leaf's own depth and gains only the lighter load
  # (run tile_eco_skew: 27 outputs still missed by up to 13.4 ps). One level higher it skips a buffer,
  # but only where a buffer drives that net. Hung on the request queue's output gate, eight new buffers
  # slowed the ICGx1 so much that every output under it lost about 100 ps (run tile_slvt_route).
  set parent [[$leaf_buffer findITerm A] getNet]
  for {set level 1} {$level < $::env(ECO_SKEW_LEVELS)} {incr level} {
    set driver [eco_driver $parent]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set above [[$driver findITerm A] getNet]
    set above_driver [eco_driver $above]
    if {$above_driver eq "NULL" || ![regexp {^BUF} [[$above_driver getMaster] getName]]} break
    set parent $above
  }
  if {[dict exists $moves $name]} continue
  dict set moves $name [list $clock_iterm $leaf $parent \
    [get_pins -of_objects [$start instance] -filter "lib_pin_name==CLK"]]
  eco_note [format "%s (%s %.1f ps): from %s to a buffer of its own on %s" $name [get_full_name $port] \
    $port_slack [$leaf getName] [$parent getName]]
}

set skew_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set skew_buffers {}
set ::skew_pins {}
# Groups of at most ECO_SKEW_GROUP registers along x, each on a buffer at its registers' centre. One
# buffer for the 37 registers under the output gate gave them 86 ps of clock slew at SS.
foreach parent [lsort -unique [lmap {name move} $moves {lindex $move 2}]] {
  set members {}
  dict for {name move} $moves {
    lassign $move clock_iterm leaf move_parent clock_pin
    if {$move_parent ne $parent} continue
    lassign [$clock_iterm getAvgXY] found x y
    lappend members [list $x $y $clock_iterm $leaf $clock_pin]
  }
  set members [lsort -integer -index 0 $members]
  set groups [expr {int(ceil(double([llength $members]) / $::env(ECO_SKEW_GROUP)))}]
  set size [expr {double([llength $members]) / $groups}]
  for {set g 0} {$g < $groups} {incr g} {
    set group [lrange $members [expr {int(round($g * $size))}] [expr {int(round(($g + 1) * $size)) - 1}]]
    set index [llength $skew_buffers]
    set buffer [odb::dbInst_create $block $skew_master eco_skew_buffer_$index]
    set net [odb::dbNet_create $block eco_skew_buffer_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member x y clock_iterm leaf clock_pin
      incr sum_x $x
      incr sum_y $y
      $clock_iterm disconnect
      $clock_iterm connect $net
      lappend rewired $leaf
      lappend ::skew_pins $clock_pin
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend rewired $net
    lappend skew_buffers $buffer
    eco_note "eco_skew_buffer_$index: [llength $group] registers, from [$parent getName]"
  }
  lappend rewired $parent
}
set moved_registers [dict size $moves]

# Clock gates above the moved registers take their clock one buffer earlier. The request queue's output
# registers hang under its gate, which no new buffer can load, so they kept their leaves' depth and missed
# by up to 13.2 ps (run tile_slvt_route). Moving the gate's own clock pin adds no load to the gate.
set gates {}
foreach parent [lsort -unique [lmap {name move} $moves {lindex $move 2}]] {
  set driver [eco_driver $parent]
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  set gate [eco_driver [[$driver findITerm A] getNet]]
  if {$gate eq "NULL" || ![regexp {^ICG} [[$gate getMaster] getName]]} continue
  dict set gates [$gate getName] $gate
}
if {!$::env(ECO_SKEW_GATES)} { set gates {} }
dict for {name gate} $gates {
  set clock_iterm [$gate findITerm CLK]
  set leaf [$clock_iterm getNet]
  set buffer [eco_driver $leaf]
  if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    eco_note "$name: its clock net [$leaf getName] has no buffer driver, left"
    continue
  }
  set above [[$buffer findITerm A] getNet]
  $clock_iterm disconnect
  $clock_iterm connect $above
  lappend rewired $leaf $above
  eco_note "$name: clock from [$leaf getName] to [$above getName]"
}

# The new clock nets have no extraction, so their slew is read with their pins' load alone, which leaves
# out their wires; it is written to the report as a check on the grouping.
proc skew_slew {label {pins {}} {what "the moved registers"}} {
  if {$pins eq ""} { set pins $::skew_pins }
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  eco_note [format "%s: clock slew at %s at most %.1f ps (%s)" $label $what $worst $worst_pin]
}
if {$moved_registers > 0} {
  skew_slew "after skew"
}

# 1b. Far sinks of a clock leaf
# The tree builder's clusters can take a register far from its leaf's buffer: two registers of each of
# four fill-queue entries sat about 50 um from their leaves' buffers, and their clock pins saw 60.3 ps of
# slew at TT against sign-off's 60 ps (64.0 ps at SS on the ECO's extraction; run tile_slvt_route). Each
# leaf's clock pins over ECO_LEAF_SLEW ps at SS go onto a buffer of their own, of the leaf buffer's master,
# at their centre and under the net above the leaf, so that they keep the leaf's depth.
set ::leaf_pins {}
set far {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(ECO_LEAF_SLEW)} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clock_iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set leaf [$clock_iterm getNet]
  set buffer [eco_driver $leaf]
  if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    eco_note "[get_full_name $pin]: its clock net [$leaf getName] has no buffer driver, left"
    continue
  }
  eco_note [format "%s: clock slew %.1f ps at SS on %s" [get_full_name $pin] [get_property $pin slew_max] \
    [$leaf getName]]
  dict lappend far [$leaf getName] [list $clock_iterm $leaf $buffer $pin]
}
set leaf_buffers 0
dict for {leaf_name members} $far {
  lassign [lindex $members 0] clock_iterm leaf leaf_buffer pin
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco_leaf_buffer_$leaf_buffers]
  set net [odb::dbNet_create $block eco_leaf_buffer_${leaf_buffers}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member clock_iterm leaf leaf_buffer pin
    lassign [$clock_iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $clock_iterm disconnect
    $clock_iterm connect $net
    lappend ::leaf_pins $pin
  }
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  lappend rewired $leaf $net $parent
  eco_note "eco_leaf_buffer_$leaf_buffers: [llength $members] registers of $leaf_name, from [$parent getName]"
  incr leaf_buffers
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
  # A second round finds the buffers where the first one left them.
  if {$best >= [$box xMin] && $best <= [$box xMax]} {
    eco_note [format "%s: already over the ground strap at %.3f um" [$inst getName] [expr {$best / 1000.0}]]
    continue
  }
  set x [expr {$best - [$box getDX] / 2}]
  set x [expr {$x - $x % $site_width}]
  eco_note [format "%s: from x %.3f to %.3f um, over the ground strap at %.3f um" [$inst getName] \
    [expr {[$box xMin] / 1000.0}] [expr {$x / 1000.0}] [expr {$best / 1000.0}]]
  $inst setLocation $x $y
}

# 3. Repair on the extracted parasitics; the nets edited above keep the wires of before until they are routed
eco_slacks "after skew"
eco_repair
eco_slacks "after repair"
if {$moved_registers > 0} {
  skew_slew "after repair"
}
if {$leaf_buffers > 0} {
  skew_slew "after repair" $::leaf_pins "the far sinks of clock leaves"
}
eco_note "$moved_registers registers clocked one level up, on [llength $skew_buffers] buffers"
eco_route $rewired macro_clock_buffer_*
