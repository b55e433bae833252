# core_clk trunk to the tiles and to the roots of the top's register trees, ahead of the tree builder
#
# The plan's trunk (Churchill-CCX architecture, clock section) runs from the south-west pin up the west
# strip to the middle of the spine, along it to the centre, and branches symmetrically to the four tile
# columns, where one buffer drives the clock pins of the tile above and the tile below. Each column's
# tap also drives the root of a register tree for the top's registers nearest that column. With one
# root at the centre (run top_step_103) the registers at the ends of the spine were 200 um from it and
# were clocked up to 736 ps after the pin.
# Stages of BUFx16f are at most 85 um long, on wires of twice the width and spacing: a stage's wire
# delay grows with the square of its length, and with half the resistance about 85 um is the fastest.
# The trunk's buffers are SLVT, which took 56 ps off the trunk on the estimates of run top_step_103
# (runs/clock_insertion.rst). The flow's dont-use list keeps SLVT out of the logic.

# Clock wires are estimated on M5, where the register tree is routed.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set ::trunk_count 0
set ::trunk_stage 85.0
# The trunk's rule doubles the width only. With double spacing as well, the global router counted about
# 200 tracks of use for a trunk net in a gcell of 19 and never converged (run top_tall_spine).
create_ndr -name clock_trunk -width {M6 *2 M7 *2}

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

# Buffers every trunk_stage um or less from (x0, y0) to (x1, y1), the first at the start
proc trunk_run {x0 y0 x1 y1 input} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $::trunk_stage)))}]
  set net $input
  for {set i 0} {$i < $steps} {incr i} {
    set net [trunk_buffer [expr {$x0 + $i * ($x1 - $x0) / $steps}] [expr {$y0 + $i * ($y1 - $y0) / $steps}] $net]
  }
  return $net
}

# Tile clock pins off the net: the tree builder would hang the tiles on its tree as macro sinks.
set ::tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ccx_tile"} continue
  set iterm [$inst findITerm core_clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 950 "[$inst getName]/core_clk is not connected"
  }
  lappend ::tile_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
if {[llength $::tile_clock_pins] != 8} {
  utl::error FLW 951 "found [llength $::tile_clock_pins] tile clock pins, not 8"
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
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# Clock gates whose registers spread over more than 100 um of the spine (the line-fill word and beat
# gates over 410 um, the read-beat entries over 240 um, the request crossbar's output gates over 110 um)
# are cloned, one gate for each 100 um of their registers, so that no gated net spans the spine. Each
# clone takes the original's clock, enable and test enable.
set cloned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {![llength $sinks]} continue
  set sinks [lsort -integer -index 0 $sinks]
  set span [ord::dbu_to_microns [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]]
  set groups [expr {int(ceil($span / 100.0))}]
  if {$groups < 2} continue
  set size [expr {double([llength $sinks]) / $groups}]
  for {set g 1} {$g < $groups} {incr g} {
    set members [lrange $sinks [expr {int(round($g * $size))}] [expr {int(round(($g + 1) * $size)) - 1}]]
    set clone [odb::dbInst_create $block $master "[$inst getName]_clone$g"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[$gated getName]_clone$g"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $clone setPlacementStatus PLACED
    incr cloned
  }
}
global_connect
utl::info FLW 960 "$cloned clock gate clones for gated nets wider than 100 um"

# Each clock gate that global placement left away from its registers goes to their centre. The enable's
# path is a whole cycle long and can take the extra wire, while an ICGx1 that drives a long wire to its
# gated tree's first buffer is slow. The output gates beside the tiles stay on their sites
# (top_registers.tcl puts them amid their registers).
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} continue
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [$inst getLocation] gate_x gate_y
  set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
  if {$distance < 20.0} continue
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set farthest [expr {max($farthest, $distance)}]
  incr moved
}
utl::info FLW 961 [format "%d clock gates moved to their registers, the farthest by %.1f um" $moved $farthest]

# The root net keeps the port and the registers; the trunk starts beside the pin in the west strip.
set root [[$block findBTerm core_clk] getNet]
set register_loads [$root getITerms]
set west_x [expr {$core_x + 2.0}]
set net [trunk_run $west_x [expr {$core_y + 2.0}] $west_x $middle_y $root]
set net [trunk_run $west_x $middle_y $centre_x $middle_y $net]
# A buffer at the centre itself, so that both halves' branches start from one point
set net [trunk_buffer $centre_x $middle_y $net]
set ::trunk_start [[$block findInst clock_trunk_0] findITerm A]

# Symmetric branches from the centre to each column, each column's tap with a register root beside it
set ::register_roots {}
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
    dict set ::register_roots $column [trunk_buffer [dict get $pin_x $column] [expr {$middle_y + 2.0}] $tap]
  }
}

# Each register and clock gate on the register tree of the column nearest to it
set per_root {}
foreach iterm $register_loads {
  if {$iterm eq $::trunk_start} continue
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set nearest 0
  dict for {column column_x} $pin_x {
    if {abs($x - $column_x) < abs($x - [dict get $pin_x $nearest])} {
      set nearest $column
    }
  }
  $iterm disconnect
  $iterm connect [dict get $::register_roots $nearest]
  dict incr per_root $nearest
}
set roots [dict values $::register_roots]
foreach net [$block getNets] {
  if {[string match clock_trunk_*_net [$net getName]] && $net ni $roots} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
utl::info FLW 952 "core_clk trunk of $::trunk_count buffers to the eight tiles and four register roots\
  ([join [lmap {column count} $per_root {format "column %d: %d loads" $column $count}] ", "])"

# The nets that the tree builder grows: the register roots, mem_clk's net, and every net behind a clock
# gate under them. Left out, a gated net would get no tree.
proc gated_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[gated_nets $output]
    }
  }
  return $found
}
set mem_root [[$block findBTerm mem_clk] getNet]
set tree_nets [gated_nets $mem_root]
foreach root $roots {
  lappend tree_nets {*}[gated_nets $root]
}
utl::info FLW 953 "[llength $tree_nets] nets for the tree builder"
# Leaf clusters of at most 16 registers within 40 um: with the builder's own limits one gated leaf
# spread 13 registers far enough for 145 ps of slew at SS.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 -buf_list $::env(CTS_BUF_LIST) -clk_nets [join [lmap n $tree_nets {$n getName}] " "]]
