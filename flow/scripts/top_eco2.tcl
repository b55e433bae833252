# Top ECO, second round: clock and data slew on the routed top's own extraction, then setup and hold
#
# Run by the Makefile after the first round (top_eco.tcl, ORFS 'run', RUN_SCRIPT). It reads 5_4_eco.odb
# with an extraction of its own (eco_extract.tcl) and writes 5_5_eco.odb. What it changes, each for a
# cause read in the sign-off of run top_m5_cut_noeco (runs/top_eco_slew.rst):
# 1. Clock pins over ECO_LEAF_SLEW ps at SS. The line-fill queue's gated leaves each drive 10 to 18
#    registers spread over about 45 um from one BUFx12f, and their clock pins saw up to 108 ps at SS
#    (105.05 ps at TT against sign-off's 60). Each such leaf's far registers go onto buffers of the leaf
#    buffer's master, at most ECO_LEAF_GROUP a buffer, at their centre and under the net above the leaf,
#    so that they keep the leaf's depth. A leaf buffer left with no load is removed.
# 2. Data pins over ECO_SLEW_TARGET ps at SS. The driver of each such net is sized up, where an equivalent
#    cell of its threshold voltage is allowed, to the first size that brings the net under the target on
#    the extraction (most misses were INVx1, BUFx2 output buffers and SDFHx1 flops driving 100 to 250 um).
# 3. Nets still over the target, and those driven by a tile's output or a port, which the resizer's
#    repair_design does not buffer (the router port's event inputs from tiles 3, 6 and 7 ran 300 to
#    440 um along the spine unbuffered and saw up to 0.988 ns), get a chain of ECO_REPEATER buffers no more
#    than ECO_REPEATER_SPACING um apart, along the L-shaped path from the driver to the loads' centre on
#    which fewer of them have to slide off a tile to rows. The same holds the input-port chains whose
#    buffers the legalizer had taken 100 um or more from where the resizer put them (BUFx24 drivers, up
#    to 0.953 ns).
# 4. Setup and hold are repaired on the extraction as in the first round (eco_util.tcl).
# New nets have no extraction, so the ECO's own slack and slew for them leave out their wires; the
# figures after the ECO are the finishing stage's and sign-off's.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

source [file join [file dirname [info script]] eco_util.tcl]
source [file join [file dirname [info script]] top_pre_grt.tcl]
set block [ord::get_db_block]
eco_begin
set rewired {}

proc eco2_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc eco2_point {object} {
  if {[string match "*dbBTerm*" $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [[$object getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# 1. Far registers of clock leaves
set leaf_master_pins {}
set far {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(ECO_LEAF_SLEW)} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set clock_iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set leaf [$clock_iterm getNet]
  set buffer [eco2_driver $leaf]
  if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    eco_note "[get_full_name $pin]: its clock net [$leaf getName] has no buffer driver, left"
    continue
  }
  dict lappend far [$leaf getName] [list $clock_iterm $leaf $buffer $pin]
}
set ::leaf_pins {}
set leaf_buffers 0
# New cells and nets are numbered on from those of an earlier round, whose names odb would refuse.
set leaf_base 0
while {[$block findInst eco_leaf_buffer_$leaf_base] ne "NULL"} { incr leaf_base }
set leaves_removed 0
dict for {leaf_name members} $far {
  lassign [lindex $members 0] clock_iterm leaf leaf_buffer pin
  set parent [[$leaf_buffer findITerm A] getNet]
  if {$parent eq "NULL"} {
    eco_note "$leaf_name: its buffer [$leaf_buffer getName] has no input net, left"
    continue
  }
  set points {}
  foreach member $members {
    lassign $member clock_iterm
    lassign [eco2_point $clock_iterm] x y
    lappend points [list $x $y $member]
  }
  set points [lsort -integer -index 0 $points]
  set groups [expr {int(ceil(double([llength $points]) / $::env(ECO_LEAF_GROUP)))}]
  set size [expr {double([llength $points]) / $groups}]
  for {set g 0} {$g < $groups} {incr g} {
    set group [lrange $points [expr {int(round($g * $size))}] [expr {int(round(($g + 1) * $size)) - 1}]]
    set index [expr {$leaf_base + $leaf_buffers}]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco_leaf_buffer_$index]
    set net [odb::dbNet_create $block eco_leaf_buffer_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point x y member
      lassign $member clock_iterm leaf leaf_buffer pin
      incr sum_x $x
      incr sum_y $y
      $clock_iterm disconnect
      $clock_iterm connect $net
      lappend ::leaf_pins $pin
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend rewired $net
    eco_note "eco_leaf_buffer_$index: [llength $group] registers of $leaf_name, from [$parent getName]"
    incr leaf_buffers
  }
  lappend rewired $parent
  # A leaf buffer whose every register moved drives nothing: it goes, with its net.
  set loads 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0} {
    eco_note "[$leaf_buffer getName]: no register left on $leaf_name, removed"
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf
    incr leaves_removed
  } else {
    lappend rewired $leaf
  }
}
eco_note "clock: [llength $::leaf_pins] registers of [dict size $far] leaves on $leaf_buffers new buffers,\
  $leaves_removed leaf buffers removed"

# 2. and 3. Data slew
proc eco2_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}


# Nets with a data pin over the target at SS, read from every non-clock pin of the top. A net that a
# tile's clock pin or a register's clock pin is on is the clock's and stays with part 1.
set target $::env(ECO_SLEW_TARGET)
set slew_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} continue
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    if {[llength [get_property $pin clocks]] > 0} { set worst -1.0; break }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  foreach port [get_ports -quiet -of_objects $sta_net] {
    set slew [get_property $port slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  if {$worst > $target} { dict set slew_nets [$net getName] $worst }
}
eco_note "data: [dict size $slew_nets] nets over $target ps at SS"

# 2. Sizing: the cells of the driver's family (the name up to its drive, as INVx in INVx1_ASAP7_75t_R) and
# threshold voltage that the flow allows, by area. The scan flops' larger sizes are allowed as in the
# first round's repair (eco_util.tcl).
proc eco2_allowed {name} {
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
    if {![eco2_allowed [$master getName]]} continue
    dict lappend families "$stem $vt" [list [expr {[$master getWidth] * [$master getHeight]}] $master]
  }
}
set sized 0
set unfirmed 0
set repeat {}
dict for {name worst} $slew_nets {
  set net [$block findNet $name]
  set driver [eco2_driver $net]
  if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
    dict set repeat $name $worst
    continue
  }
  set master [$driver getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set candidates {}
  if {[regexp {^([A-Za-z0-9]+x)[0-9]+f?_(ASAP7_75t_[A-Z]+)$} [$master getName] -> stem vt]
      && [dict exists $families "$stem $vt"]} {
    foreach candidate [dict get $families "$stem $vt"] {
      if {[lindex $candidate 0] > $area} { lappend candidates $candidate }
    }
  }
  set before [$master getName]
  set now $worst
  foreach candidate [lsort -integer -index 0 $candidates] {
    if {![$driver swapMaster [lindex $candidate 1]]} continue
    set now [eco2_net_slew $net]
    if {$now <= $target} break
  }
  # A firm register that grows must be legalized with the changed cells, since the legalizer leaves FIRM cells
  # where they are. Left firm, one SDFHx2 grew over the tie cell beside it (DPL-0033 after the route).
  if {[[$driver getMaster] getName] ne $before} {
    incr sized
    if {[$driver getPlacementStatus] eq "FIRM"} {
      $driver setPlacementStatus PLACED
      incr unfirmed
    }
  }
  eco_note [format "%s: %s %s to %s, %.0f to %.0f ps" $name [$driver getName] $before \
    [[$driver getMaster] getName] $worst $now]
  if {$now > $target} { dict set repeat $name $now }
}
eco_note "data: $sized drivers sized up ($unfirmed of them firm registers, now placed), [dict size $repeat] nets left for repeaters"

# 3. Repeaters
# A repeater's place must hold rows: inside the core and off the tiles with their row halo. One that falls
# elsewhere slides along its path toward the loads to the first such place, or toward the driver if there is
# none, since the legalizer takes a cell to the nearest free row, which for a place over a tile can be
# 100 um away (run top_m5_cut: wire28305 moved from x = 127.6 to 26.1 um).
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend tile_boxes [$inst getBBox] }
}
set core_box [$block getCoreArea]
set halo [ord::microns_to_dbu 2.0]
proc eco2_legal {x y} {
  if {$x < [$::core_box xMin] + $::halo || $x > [$::core_box xMax] - $::halo
      || $y < [$::core_box yMin] + $::halo || $y > [$::core_box yMax] - $::halo} { return 0 }
  foreach box $::tile_boxes {
    if {$x > [$box xMin] - $::halo && $x < [$box xMax] + $::halo
        && $y > [$box yMin] - $::halo && $y < [$box yMax] + $::halo} { return 0 }
  }
  return 1
}
# The point at distance t along the L-shaped path from (x0, y0) to (x1, y1), horizontal leg first when
# first is x
proc eco2_along {x0 y0 x1 y1 first t} {
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  if {$first eq "x"} {
    if {$t <= $dx} { return [list [expr {round($x0 + $sx * $t)}] $y0] }
    return [list $x1 [expr {round($y0 + $sy * ($t - $dx))}]]
  }
  if {$t <= $dy} { return [list $x0 [expr {round($y0 + $sy * $t)}]] }
  return [list [expr {round($x0 + $sx * ($t - $dy))}] $y1]
}
# count points evenly along the path, each slid to rows in steps of 1 um; returns the number slid and the
# points
proc eco2_path_points {x0 y0 x1 y1 count first} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set step [ord::microns_to_dbu 1.0]
  set slid 0
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set t [expr {double($length) * $i / ($count + 1)}]
    set point [eco2_along $x0 $y0 $x1 $y1 $first $t]
    if {![eco2_legal {*}$point]} {
      incr slid
      set found ""
      for {set u $t} {$u <= $length} {set u [expr {$u + $step}]} {
        set candidate [eco2_along $x0 $y0 $x1 $y1 $first $u]
        if {[eco2_legal {*}$candidate]} { set found $candidate; break }
      }
      if {$found eq ""} {
        for {set u $t} {$u >= 0} {set u [expr {$u - $step}]} {
          set candidate [eco2_along $x0 $y0 $x1 $y1 $first $u]
          if {[eco2_legal {*}$candidate]} { set found $candidate; break }
        }
      }
      if {$found ne ""} { set point $found }
    }
    lappend points $point
  }
  return [list $slid $points]
}

set repeater_master [[ord::get_db] findMaster $::env(ECO_REPEATER)]
set spacing [ord::microns_to_dbu $::env(ECO_REPEATER_SPACING)]
set repeaters 0
set repeater_base 0
while {[$block findInst eco_repeater_$repeater_base] ne "NULL"} { incr repeater_base }
dict for {name worst} $repeat {
  set net [$block findNet $name]
  set driver_point ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver_point [eco2_point $iterm] }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_point [eco2_point $bterm]
    } else {
      lappend loads $bterm
    }
  }
  if {$driver_point eq "" || [llength $loads] == 0} {
    eco_note "$name: no driver or no load, left"
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [eco2_point $load] x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign $driver_point x0 y0
  set x1 [expr {$sum_x / [llength $loads]}]
  set y1 [expr {$sum_y / [llength $loads]}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $spacing)) - 1)}]
  set best ""
  foreach first {x y} {
    set result [eco2_path_points $x0 $y0 $x1 $y1 $count $first]
    if {$best eq "" || [lindex $result 0] < [lindex $best 0]} { set best $result }
  }
  lassign $best over points
  # A chain of repeaters. A cell's or a tile's output moves to the chain's first net and the last repeater
  # drives the net with its loads and ports; an input port keeps its net, whose loads move to the last.
  set driver_iterm NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver_iterm $iterm }
  }
  set nets {}
  for {set i 0} {$i < $count} {incr i} {
    lappend nets [odb::dbNet_create $block eco_repeater_[expr {$repeater_base + $repeaters + $i}]_net]
  }
  if {$driver_iterm ne "NULL"} {
    $driver_iterm disconnect
    $driver_iterm connect [lindex $nets 0]
    set chain [concat $nets [list $net]]
  } else {
    foreach load $loads {
      if {[string match "*dbBTerm*" $load]} {
        utl::error FLW 993 "$name: a port drives another port"
      }
      $load disconnect
      $load connect [lindex $nets end]
    }
    set chain [concat [list $net] $nets]
  }
  foreach point $points from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    set repeater [odb::dbInst_create $block $repeater_master eco_repeater_[expr {$repeater_base + $repeaters}]]
    [$repeater findITerm A] connect $from
    [$repeater findITerm Y] connect $to
    $repeater setLocation {*}$point
    $repeater setPlacementStatus PLACED
    incr repeaters
  }
  lappend rewired {*}$chain
  eco_note [format "%s: %d repeaters over %.1f um (%d slid to rows), %.0f ps before" $name $count \
    [ord::dbu_to_microns $length] $over $worst]
}
eco_note "data: $repeaters repeaters"

# 4. Repair on the extracted parasitics
eco_slacks "after the slew edits"
eco_repair
eco_slacks "after repair, on the extraction and estimates for new wires"
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
  eco_note "trial: stopped before routing"
  close $::eco_report
  exit
}
eco_route $rewired

# M8 blockage out again
source [file join [file dirname [info script]] top_post_drt.tcl]
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_REPORT_STEM).odb
