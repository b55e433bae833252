# Macro clock pins onto the register tree, then timing repair against port budgets that follow the tree

set block [ord::get_db_block]

# Nets below the root that clock flops directly, through the tree's buffers only
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set drives_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDFH|DFFHQN)} $master]} {
        set drives_flop 1
      }
    }
    if {$drives_flop} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each macro gets a clock buffer of its own beside its pins, fed from the net that feeds the leaf
# buffer nearest to it, so that it is clocked with the flops around it. Hung on a leaf net itself,
# the macros' large clock pins slowed that leaf by about 300 ps.
if {[info exists ::macro_clock_pins]} {
  set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set by_macro {}
  foreach entry $::macro_clock_pins {
    dict lappend by_macro [[lindex $entry 0] getInst] $entry
  }

  set index 0
  dict for {macro entries} $by_macro {
    lassign [lindex $entries 0] iterm net_name
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
      utl::error FLW 932 "clock net $net_name of [$macro getName] is gone after the tree"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y

    set nearest NULL
    set best_distance inf
    foreach leaf [leaf_nets $root] {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set nearest [$driver getInst]
          set best_distance $distance
        }
      }
    }

    if {$nearest eq "NULL"} {
      set clock_net $root
    } else {
      set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
      set clock_net [odb::dbNet_create $block macro_clock_$index]
      $clock_net setSigType CLOCK
      [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
      [$buffer findITerm Y] connect $clock_net
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
      incr index
    }
    foreach entry $entries {
      [lindex $entry 0] connect $clock_net
    }
    utl::info FLW 931 "[$macro getName] clocked from [$clock_net getName]"
  }
  global_connect
}

# The tree's buffers and inverters in SLVT, which took about 34 ps off the registers' clock arrival in
# the routed tile of run tile_budget (runs/clock_insertion.rst). The flow's dont-use list keeps SLVT
# out of the logic, and swapping masters in the database does not ask it.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^((BUF|INV)x\S+_ASAP7_75t)_[LR]$} [[$inst getMaster] getName] -> stem]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set master [[ord::get_db] findMaster ${stem}_SL]
  if {$master eq "NULL"} {
    utl::error FLW 933 "no SLVT cell ${stem}_SL for [$inst getName]"
  }
  $inst swapMaster $master
  incr swapped
}
if {$swapped == 0} {
  utl::error FLW 934 "no clock buffer or inverter found to swap to SLVT"
}
utl::info FLW 935 "$swapped clock buffers and inverters swapped to SLVT"

# Port budgets follow the built tree once the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
