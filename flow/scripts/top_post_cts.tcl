# The top's register tree balanced against the tiles, then timing repair (the trunk: top_pre_cts.tcl)

set block [ord::get_db_block]
set ::delay_count 0

proc delay_buffer {master x y input} {
  set block [ord::get_db_block]
  set name clock_delay_$::delay_count
  incr ::delay_count
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# A delay of count buffers, ahead of the given loads of a net, beside the net's driver, so that the
# last of them drives the loads over the net's own wire. (Placed beside the first load, the chain's
# last buffer was legalized away from a leaf and reached some of its registers 108 ps late.)
proc delay_loads {master net loads count} {
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set output $net
  for {set i 0} {$i < $count} {incr i} {
    set output [delay_buffer $master $x $y $output]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

# Mean clock arrival at the tiles' clock pins at the slow corner (ps)
proc tile_pin_arrival {} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach entry $::tile_clock_pins {
    set iterm [lindex $entry 0]
    set pin [get_pins [[$iterm getInst] getName]/core_clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [sta::time_sta_ui [dict get $arrival core_clk slow]]}]
  }
  return [expr {$total / [llength $::tile_clock_pins]}]
}

# Arrival at a pin of a simply named instance at the slow corner (ps)
proc pin_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrival core_clk slow]]
}

# Mean arrival at the register roots' inputs at the slow corner (ps)
proc root_arrival {} {
  set total 0.0
  foreach root [dict values $::register_roots] {
    set total [expr {$total + [pin_arrival [[[$root getFirstOutput] getInst] findITerm A]]}]
  }
  return [expr {$total / [dict size $::register_roots]}]
}

# The trunk is routed on M6 and M7 at twice the width (top_pre_cts.tcl), which estimates
# on M5 don't see. So the trunk's side is read with clock wires of half M6's resistance and 1.1 times
# its capacitance, and the register trees below their roots with M5's own: the offset is the registers'
# mean less the tile pins' mean less the tile's mean internal latency.
proc balance_offset {id label tile_latency} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set registers_m5 [mean_clock_arrival core_clk slow]
  set root_m5 [root_arrival]
  set_wire_rc -clock -resistance $::trunk_resistance -capacitance $::trunk_capacitance
  estimate_parasitics -placement
  set tiles [tile_pin_arrival]
  set root [root_arrival]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set registers [expr {$registers_m5 - $root_m5 + $root}]
  set offset [expr {$registers - $tiles - $tile_latency}]
  utl::info FLW $id [format "%s: registers %.1f ps (roots %.1f ps), tile pins %.1f ps, tile latency %.1f ps, offset %.1f ps" \
    $label $registers $root $tiles $tile_latency $offset]
  return [list $offset [expr {$tiles + $tile_latency - $root + $root_m5}]]
}

# The top's registers are clocked at the tiles' clock pins plus the tile's mean internal latency
# (Churchill-CCX architecture, clock section).
set stream [open $::env(TILE_VIEWS)/ccx_tile_slow_latency.txt]
set tile_latency [string trim [read $stream]]
close $stream

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# The placement's constraints gave the tiles' clock pins a latency of zero (ccx_top.tile_latency.sdc),
# and reading the constraints again does not remove it. Left in place, it made each tile pin an ideal
# clock at 0 ps rather than the trunk's 370 ps: the repair after the tree then saw every tile-to-top
# path about 370 ps early (7,703 hold buffers, mostly on the crossbars' input buffers) and every
# top-to-tile path as late (-123 ps on the configuration bus to the far tiles).
unset_clock_latency [get_pins u_tile*/core_clk]
unset_clock_latency [get_clocks core_clk]
# The trunk's values are M6's from the platform's own estimate settings (top_pre_grt.tcl keeps the
# trunk on M6 and M7).
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $stream]
close $stream
if {![regexp -line {^set_layer_rc -layer M6 -resistance (\S+) -capacitance (\S+)} $platform_rc -> r c]} {
  utl::error FLW 959 "no M6 line in the platform's setRC.tcl"
}
set ::trunk_resistance [expr {$r * 0.5}]
set ::trunk_capacitance [expr {$c * 1.1}]
lassign [balance_offset 954 "tree built" $tile_latency] offset target

# First the common offset, at the register roots or at the tile pins, whichever is early, in each
# column alike. One buffer is placed first, to measure its delay where it stands, then the rest.
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
if {abs($offset) > 10.0} {
  set groups {}
  dict for {column root} $::register_roots {
    set root_input [[[$root getFirstOutput] getInst] findITerm A]
    if {$offset > 0} {
      set loads {}
      foreach iterm [[$root_input getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [[$root_input getInst] getName]} {
          lappend loads $iterm
        }
      }
    } else {
      set loads [list $root_input]
    }
    lappend groups $loads
    delay_loads $master [[lindex $loads 0] getNet] $loads 1
  }
  lassign [balance_offset 955 "one delay buffer" $tile_latency] after target
  set stage [expr {abs($after - $offset)}]
  set count [expr {int(round(abs($after) / $stage))}]
  if {$count > 0} {
    foreach loads $groups {
      delay_loads $master [[lindex $loads 0] getNet] $loads $count
    }
  }
  lassign [balance_offset 956 "after [expr {$count + 1}] delay buffers of [format %.1f $stage] ps" $tile_latency] offset target
}

# Then each leaf net whose registers come more than one leaf buffer's delay before the target, such as
# the ungated leaves, which the tree builder does not balance against the nets behind clock gates.
# The target is in the terms of M5's estimate (balance_offset).
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set leaves {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  dict lappend leaves $net [list $iterm [expr {[sta::time_sta_ui [dict get $corners slow]]}]]
}
set leaf_stage 18.0
set delayed 0
set added 0
dict for {net entries} $leaves {
  set mean [expr {[tcl::mathop::+ {*}[lmap e $entries {lindex $e 1}]] / [llength $entries]}]
  set count [expr {min(6, int(floor(($target - $mean) / $leaf_stage)))}]
  if {$count < 1} continue
  delay_loads $leaf_master $net [lmap e $entries {lindex $e 0}] $count
  incr delayed
  incr added $count
}
estimate_parasitics -placement
utl::info FLW 957 "$added delay buffers on $delayed leaf nets, toward a target of [format %.1f $target] ps"
balance_offset 958 "leaves balanced" $tile_latency

source [file join [file dirname [info script]] scan_restitch.tcl]

# Port budgets follow the built tree, then timing repair. Stitched by place alone, the chains had
# about 9,400 hold endpoints at FF, and the repair needed more hold buffers than the resizer's default
# limit of 20% of the instances (RSZ-0060 at 13,018), so the limit stays raised. The steps are those of
# post_cts.tcl, whose macro part the top does not need.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 35
detailed_placement
check_placement -verbose
