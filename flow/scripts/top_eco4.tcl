# Top ECO, fourth round: the port chains of the memory port
#
# Run by the Makefile after the third round (flow/ccx_top/eco4.mk). It reads 5_6_eco.odb with an extraction
# of its own (eco_extract.tcl) and writes 5_7_eco.odb. The memory port's pins sit on the south edge under the
# bottom tiles, whose rows start 122 um up at the spine, and the earlier rounds placed port repeaters along
# an L-shaped path to the logic, sliding those that fell on a tile to the next place without a tile. Read
# in the sign-off of run top_eco_round3 (runs/top_eco_port_chains.rst):
# - axi_wready, the only setup miss (-55.9 ps at SS on 40 endpoints): its first repeater stood 169 um from
#   the port and a second one beside it, so the port drove 53.8 fF and each repeater added its delay;
# - the tie cells of the constant address and burst outputs stood in the die's south-west corner, and their
#   chains of four repeaters ran up to 465 um, where the straight path is about 215 um; five of the 9
#   slew misses are on them;
# - axi_araddr[24] ran 592 um through five buffers by the same corner, against 220 um straight.
# Each chosen chain is taken out and built again from the place with rows nearest the port:
# - an output driven by a tie cell: the tie cell moves there and drives the port alone;
# - an output driven by logic: a repeater beside the driver, repeaters at most ECO_REPEATER_SPACING um
#   apart, and a last repeater there;
# - an input: a first repeater there, then repeaters at most ECO_REPEATER_SPACING um apart to the loads.
# A chain is the port's net and the buffers in line with it, each driving one load. It is chosen where a
# pin of it reads over ECO_SLEW_TARGET ps at SS, where the port's setup slack is under ECO_SETUP_MARGIN ps,
# where its wire is more than ECO_DETOUR um longer than the straight path, or where a tie cell drives it
# through buffers. Setup and hold are then repaired on the extraction (eco_util.tcl), with each new net
# given ECO_WIRE_CAP fF a micron of its path, since it has no extraction.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

source [file join [file dirname [info script]] eco_util.tcl]
source [file join [file dirname [info script]] top_pre_grt.tcl]
set block [ord::get_db_block]
# eco_slacks names the worst path of the first path group that the search returns, which need not be the
# worst of the level (at the start of this round it named a core_clk to mem_clk max-delay path at +159.3 ps
# where axi_wready read -56.1 ps), so the worst over all groups is noted beside it.
proc eco4_worst {label} {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      if {$path eq ""} {
        eco_note "$label, $corner, worst $delay: no path"
        continue
      }
      eco_note [format "%s, %s, worst %s: %.2f ps at %s" $label $corner $delay [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
eco_begin
eco4_worst before
set rewired {}

set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set repeater_master [[ord::get_db] findMaster $::env(ECO_REPEATER)]
set repeater_width [$repeater_master getWidth]

# The place on a row nearest (x, y), with room for a repeater, at the row's foot
proc eco4_nearest_row {x y} {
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

proc eco4_on_row {x y} {
  foreach box $::row_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 - $::repeater_width && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

proc eco4_center {object} {
  if {[string match "*dbBTerm*" $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco4_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco4_buffer {inst} {
  expr {![[$inst getMaster] isBlock] && [regexp {^BUF} [[$inst getMaster] getName]]}
}

proc eco4_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc eco4_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Points at most spacing apart from a to b along the L-shaped path on which more of them fall on rows,
# each point off the rows moved along the path to the next one on a row; a and b are not among them.
proc eco4_path {a b spacing} {
  lassign $a x0 y0
  lassign $b x1 y1
  set length [eco4_distance $a $b]
  set count [expr {max(0, int(ceil(double($length) / $spacing)) - 1)}]
  if {$count == 0} { return {} }
  set best ""
  foreach first {x y} {
    set points {}
    set off 0
    for {set i 1} {$i <= $count} {incr i} {
      set t [expr {double($length) * $i / ($count + 1)}]
      set point [eco4_along $x0 $y0 $x1 $y1 $first $t]
      if {![eco4_on_row {*}$point]} {
        incr off
        set point [eco4_nearest_row {*}$point]
      }
      lappend points $point
    }
    if {$best eq "" || $off < [lindex $best 0]} { set best [list $off $points] }
  }
  return [lindex $best 1]
}

proc eco4_along {x0 y0 x1 y1 first t} {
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

proc eco4_net_slew {net} {
  set worst 0.0
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} { return $worst }
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  foreach port [get_ports -quiet -of_objects $sta_net] {
    set slew [get_property $port slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# The chains
set chains {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {![string match axi_* [$bterm getName]]} continue
  set port_point [eco4_center $bterm]
  set buffers {}
  set points [list $port_point]
  set nets [list $net]
  if {[$bterm getIoType] eq "INPUT"} {
    while 1 {
      set loads [eco4_loads $net]
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} break
      set inst [[lindex $loads 0] getInst]
      if {![eco4_buffer $inst]} break
      lappend buffers $inst
      lappend points [eco4_center [lindex $loads 0]]
      set net [[$inst findITerm Y] getNet]
      lappend nets $net
    }
    set ends [eco4_loads $net]
    if {[llength $ends] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach load $ends {
      lassign [eco4_center $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set end_point [list [expr {$sum_x / [llength $ends]}] [expr {$sum_y / [llength $ends]}]]
    set tie 0
  } else {
    set driver NULL
    while 1 {
      set driver [eco4_driver $net]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![eco4_buffer $inst] || [llength [eco4_loads $net]] + [llength [$net getBTerms]] != 1} break
      lappend buffers $inst
      lappend points [eco4_center $driver]
      set net [[$inst findITerm A] getNet]
      lappend nets $net
    }
    if {$driver eq "NULL"} continue
    set ends [list $driver]
    set end_point [eco4_center $driver]
    set tie [regexp {^TIE} [[[$driver getInst] getMaster] getName]]
  }
  lappend points $end_point
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] { incr length [eco4_distance $a $b] }
  set detour [ord::dbu_to_microns [expr {$length - [eco4_distance $port_point $end_point]}]]
  set slew 0.0
  foreach chain_net $nets {
    set slew [expr {max($slew, [eco4_net_slew $chain_net])}]
  }
  set slack [get_property [get_ports [$bterm getName]] slack_max]
  set reasons {}
  if {$slew > $::env(ECO_SLEW_TARGET)} { lappend reasons [format "slew %.0f ps" $slew] }
  if {$slack ne "" && $slack < $::env(ECO_SETUP_MARGIN)} { lappend reasons [format "slack %.1f ps" $slack] }
  if {$detour > $::env(ECO_DETOUR)} { lappend reasons [format "detour %.0f um" $detour] }
  if {$tie && [llength $buffers] > 0} { lappend reasons "tie cell through [llength $buffers] buffers" }
  if {[llength $reasons] == 0} continue
  dict set chains [$bterm getName] [list $bterm $buffers $nets $ends $end_point $tie]
  eco_note [format "%s: %d buffers over %.1f um, %s" [$bterm getName] [llength $buffers] \
    [ord::dbu_to_microns $length] [join $reasons ", "]]
}
eco_note "ports: [dict size $chains] chains to build again"

# New cells and nets are numbered on from those of the earlier rounds. A name that the database held when
# the round began is never taken again, even once this round has removed its owner: a round that removed
# repeaters leaves gaps in their numbers, and odb refuses a name in use (the fifth round first stopped on
# invalid command name "NULL" at eco_repeater_9, after the gap at 8), and a name freed in this session is
# not handed out again either.
set taken {}
foreach inst [$block getInsts] {
  if {[string match eco_repeater_* [$inst getName]]} { dict set taken [$inst getName] 1 }
}
foreach net [$block getNets] {
  if {[string match eco_port_net_* [$net getName]]} { dict set taken [$net getName] 1 }
}
set repeater_base 0
while {[$block findInst eco_repeater_$repeater_base] ne "NULL"} { incr repeater_base }
set repeaters 0
set removed 0
set new_nets {}
proc eco4_repeater {point} {
  while {[dict exists $::taken eco_repeater_[expr {$::repeater_base + $::repeaters}]]
         || [$::block findInst eco_repeater_[expr {$::repeater_base + $::repeaters}]] ne "NULL"} {
    incr ::repeater_base
  }
  set name eco_repeater_[expr {$::repeater_base + $::repeaters}]
  set inst [odb::dbInst_create $::block $::repeater_master $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  incr ::repeaters
  return $inst
}
proc eco4_net {} {
  set name eco_port_net_[expr {$::repeater_base + $::repeaters}]_[llength $::new_nets]
  set suffix 0
  while {[dict exists $::taken $name] || [$::block findNet $name] ne "NULL"} {
    incr suffix
    set name eco_port_net_[expr {$::repeater_base + $::repeaters}]_[llength $::new_nets]_$suffix
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  return $net
}

dict for {name chain} $chains {
  lassign $chain bterm buffers nets ends end_point tie
  set port_net [$bterm getNet]
  set port_point [eco4_center $bterm]
  set near [eco4_nearest_row {*}$port_point]
  # The old chain goes: its buffers and the nets between them. An input's loads come off its last net.
  if {[$bterm getIoType] eq "INPUT"} {
    foreach end $ends { $end disconnect }
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach chain_net $nets {
    if {$chain_net ne $port_net && [llength [$chain_net getITerms]] == 0 && [llength [$chain_net getBTerms]] == 0} {
      odb::dbNet_destroy $chain_net
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set points [concat [list $near] [eco4_path $near $end_point [ord::microns_to_dbu $::env(ECO_REPEATER_SPACING)]]]
    set from $port_net
    foreach point $points {
      set inst [eco4_repeater $point]
      [$inst findITerm A] connect $from
      set from [eco4_net]
      [$inst findITerm Y] connect $from
    }
    foreach end $ends { $end connect $from }
    lappend rewired $port_net
    eco_note [format "%s: %d repeaters, the first at (%.1f, %.1f) um" $name [llength $points] \
      [ord::dbu_to_microns [lindex $near 0]] [ord::dbu_to_microns [lindex $near 1]]]
  } elseif {$tie && [llength [[lindex $nets end] getITerms]] == 1} {
    # The tie cell drives nothing else: it moves beside the port.
    set driver [lindex $ends 0]
    set tie_inst [$driver getInst]
    # A tie cell that drove the port itself keeps its net (odb would otherwise remove the port's own net,
    # and the fifth round first stopped the timer with ORD-2008, unknown master term type, after doing so).
    set old [$driver getNet]
    if {$old ne $port_net} {
      $driver disconnect
      odb::dbNet_destroy $old
      $driver connect $port_net
    }
    $tie_inst setLocation {*}$near
    $tie_inst setPlacementStatus PLACED
    lappend rewired $port_net
    eco_note [format "%s: tie cell %s moved to (%.1f, %.1f) um and drives the port alone" $name \
      [$tie_inst getName] [ord::dbu_to_microns [lindex $near 0]] [ord::dbu_to_microns [lindex $near 1]]]
  } else {
    # The driver keeps its net and any other loads on it; the first repeater stands beside it.
    set driver [lindex $ends 0]
    set driver_point [eco4_center $driver]
    set points [concat [list $driver_point] \
      [eco4_path $driver_point $near [ord::microns_to_dbu $::env(ECO_REPEATER_SPACING)]] [list $near]]
    set from [lindex $nets end]
    if {$from eq $port_net} {
      # The driver drove the port itself: it moves to a net of its own.
      set from [eco4_net]
      $driver disconnect
      $driver connect $from
    }
    lappend rewired $from
    set index 0
    foreach point $points {
      set inst [eco4_repeater $point]
      [$inst findITerm A] connect $from
      incr index
      set from [expr {$index == [llength $points] ? $port_net : [eco4_net]}]
      [$inst findITerm Y] connect $from
    }
    lappend rewired $port_net
    eco_note [format "%s: %d repeaters from %s, the last at (%.1f, %.1f) um" $name [llength $points] \
      [[$driver getInst] getName] [ord::dbu_to_microns [lindex $near 0]] [ord::dbu_to_microns [lindex $near 1]]]
  }
}
lappend rewired {*}$new_nets
eco_note "ports: $removed buffers removed, $repeaters repeaters added"

# The rebuilt nets' estimates: a lumped wire of ECO_WIRE_CAP fF a micron over the path from the driver to
# the loads' box
foreach net [lsort -unique $rewired] {
  set box [$net getTermBBox]
  set length [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
  set_load [expr {$::env(ECO_WIRE_CAP) * $length}] [get_nets [$net getName]]
}

eco4_worst "after the port chains"
eco_slacks "after the port chains"
eco_repair
eco_slacks "after repair, on the extraction and estimates for new wires"
eco4_worst "after repair, on the extraction and estimates for new wires"
foreach name [dict keys $chains] {
  eco_note [format "%s: setup slack %s ps, worst slew %.0f ps" $name \
    [get_property [get_ports $name] slack_max] [eco4_net_slew [[$block findBTerm $name] getNet]]]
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
