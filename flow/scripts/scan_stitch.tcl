# Scan chains stitched by location after the first global placement

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]

# Scan flops by clock
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend by_clock [scan::clock_root [scan::pin_net $inst CLK]] $inst
}

# Chains by clock, from SCAN_CHAINS entries of the form clock:index
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index
  dict lappend chains $clock $index
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $chains $clock]} {
    utl::error FLW 911 "[llength [dict get $by_clock $clock]] scan flops on clock '$clock' have no chain"
  }
}

# A flop that samples another clock's register may not end a chain, since its output would
# then leave the synchronizer for a port.
proc samples_other_clock {inst clock flop_clock} {
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
    set driver [sta::sta_to_db_inst [$start instance]]
    if {$driver ne "NULL" && [dict exists $flop_clock $driver] && [dict get $flop_clock $driver] ne $clock} {
      return 1
    }
  }
  return 0
}

set flop_clock {}
dict for {clock flops} $by_clock {
  foreach inst $flops {
    dict set flop_clock $inst $clock
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock indexes} $chains {
  set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
  set count [llength $indexes]

  # Each chain takes a vertical band of the die and snakes through it in 5 um strips.
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set strip [ord::microns_to_dbu 5.0]
  set per_chain [expr {([llength $placed] + $count - 1) / $count}]

  for {set k 0} {$k < $count} {incr k} {
    set index [lindex $indexes $k]
    set band [lrange $placed [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
    set ordered {}
    foreach item $band {
      lassign $item x y inst
      set row [expr {$y / $strip}]
      lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set chain [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $item 2}]

    for {set turn 1} {$turn < [llength $chain] && [samples_other_clock [lindex $chain end] $clock $flop_clock]} {incr turn} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [scan::pin_net $inst QN]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # scan_out leaves its tie cell for the last flop of the chain.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
        odb::dbNet_destroy $tied
      }
    }

    puts $report "chain $index clock $clock flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
  }
}
close $report
utl::info FLW 912 "scan chains stitched: [dict size $flop_clock] flops on [llength $::env(SCAN_CHAINS)] chains"
