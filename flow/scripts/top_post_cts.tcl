# core_clk trunk to the tiles, balanced against the register tree, then timing repair

set block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::trunk_count 0

proc trunk_buffer {x y input} {
  set block [ord::get_db_block]
  set name clock_trunk_$::trunk_count
  incr ::trunk_count
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# A delay of count buffers, ahead of the given loads of a net, beside the first of them
proc delay_loads {net loads count} {
  lassign [[lindex $loads 0] getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set output $net
  for {set i 0} {$i < $count} {incr i} {
    set output [trunk_buffer $x $y $output]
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

# Geometry from the placed tiles: each clock pin sits at the middle of its tile's port edge.
set pin_x {}
set spine_low 0
set spine_high inf
foreach entry $::tile_clock_pins {
  set iterm [lindex $entry 0]
  regexp {u_tile(\d)} [[$iterm getInst] getName] -> k
  lassign [$iterm getAvgXY] found x y
  dict set pin_x [expr {$k % 4}] [ord::dbu_to_microns $x]
  set box [[$iterm getInst] getBBox]
  if {$k < 4} {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
  } else {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set middle_y [expr {($spine_low + $spine_high) / 2}]
set centre_x [expr {([dict get $pin_x 1] + [dict get $pin_x 2]) / 2}]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# Trunk from the corner pin up the west strip to the middle of the spine, then along it to the centre,
# a buffer every 100 um or less
set root [[$block findBTerm core_clk] getNet]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set west_x [expr {$core_x + 2.0}]
set start_y [expr {$core_y + 2.0}]
set net $root
set steps [expr {int(ceil(($middle_y - $start_y) / 100.0))}]
for {set i 0} {$i < $steps} {incr i} {
  set net [trunk_buffer $west_x [expr {$start_y + $i * ($middle_y - $start_y) / $steps}] $net]
}
set steps [expr {int(ceil(($centre_x - $west_x) / 100.0))}]
for {set i 0} {$i <= $steps} {incr i} {
  set net [trunk_buffer [expr {$west_x + $i * ($centre_x - $west_x) / $steps}] $middle_y $net]
}
set trunk_start [[$block findInst clock_trunk_0] findITerm A]

# Symmetric branches from the centre: to the middle of each half, then to each column, where one
# buffer drives the clock pins of the tile above and the tile below.
foreach pair {{0 1} {2 3}} {
  set half_x [expr {([dict get $pin_x [lindex $pair 0]] + [dict get $pin_x [lindex $pair 1]]) / 2}]
  set half [trunk_buffer [expr {($centre_x + $half_x) / 2}] $middle_y $net]
  set half [trunk_buffer $half_x $middle_y $half]
  foreach column $pair {
    set tap [trunk_buffer [dict get $pin_x $column] $middle_y $half]
    foreach entry $::tile_clock_pins {
      set iterm [lindex $entry 0]
      regexp {u_tile(\d)} [[$iterm getInst] getName] -> k
      if {$k % 4 == $column} {
        $iterm connect $tap
      }
    }
  }
}
utl::info FLW 953 "core_clk trunk of $::trunk_count buffers to the eight tiles"

# Balance. The top's registers must be clocked at the tiles' clock pins plus the tile's mean internal
# latency, so the later side gets a delay at its root.
set stream [open $::env(TILE_VIEWS)/ccx_tile_slow_latency.txt]
set tile_latency [string trim [read $stream]]
close $stream

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_loads {}
foreach iterm [$root getITerms] {
  if {$iterm ne $trunk_start} {
    lappend register_loads $iterm
  }
}

set register_arrival [mean_clock_arrival core_clk slow]
set tile_arrival [tile_pin_arrival]
set offset [expr {$register_arrival - $tile_arrival - $tile_latency}]
utl::info FLW 954 [format "before balancing: registers %.1f ps, tile pins %.1f ps, tile latency %.1f ps, offset %.1f ps" \
  $register_arrival $tile_arrival $tile_latency $offset]

# One buffer first, to measure its delay where it stands, then the rest
if {abs($offset) > 10.0} {
  if {$offset > 0} {
    set loads [list $trunk_start]
    set measure tile_pin_arrival
  } else {
    set loads $register_loads
    set measure {mean_clock_arrival core_clk slow}
  }
  set before [eval $measure]
  delay_loads $root $loads 1
  estimate_parasitics -placement
  set stage [expr {[eval $measure] - $before}]
  set count [expr {int(round(abs($offset) / $stage)) - 1}]
  if {$count > 0} {
    delay_loads [[lindex $loads 0] getNet] $loads $count
  }
  estimate_parasitics -placement
  set register_arrival [mean_clock_arrival core_clk slow]
  set tile_arrival [tile_pin_arrival]
  utl::info FLW 955 [format "after %d delay buffers of %.1f ps: registers %.1f ps, tile pins %.1f ps, offset %.1f ps" \
    [expr {$count + 1}] $stage $register_arrival $tile_arrival [expr {$register_arrival - $tile_arrival - $tile_latency}]]
}

# Port budgets follow the built tree, then timing repair
source [file join [file dirname [info script]] post_cts.tcl]
