# Scan chains stitched again leaf by leaf, once the clock tree is built
#
# Stitched by place alone, a chain crosses from one clock leaf to the next every few flops, and each
# crossing to a later leaf is a shift path that misses hold at FF by up to the leaves' spread (12,283
# hold buffers on the top in run top_clock_route). Here every chain keeps its flops, its first and its
# last flop, and visits the flops of one leaf net in a row, in their old order. The leaves follow each
# other in the order of their flops' mean place in the old chain, so a chain still runs through its
# band, and it changes leaf about once for every 16 flops.

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]

# The next scan flop along a shift path, through buffers and inverters
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[scan::is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[scan::is_buffer $inst]} {
        set output [scan::pin_net $inst Y]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return NULL
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set changes 0
set total_leaves 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index

  # The chain as stitched, with the net that feeds its first SI and the pin that its last QN drives
  set head [$block findBTerm "scan_in\[$index\]"]
  set chain {}
  set si [next_scan_flop [$head getNet]]
  if {$si eq "NULL"} {
    utl::error FLW 980 "scan_in\[$index\] reaches no scan flop"
  }
  set head_net [$si getNet]
  while {$si ne "NULL"} {
    set inst [$si getInst]
    lappend chain $inst
    set si [next_scan_flop [scan::pin_net $inst QN]]
  }
  if {[llength $chain] < 3} {
    utl::error FLW 981 "chain $index has [llength $chain] flops"
  }
  set first [lindex $chain 0]
  set last [lindex $chain end]

  # Middle flops grouped by the net on their clock pin, groups in the order of their mean rank
  set groups {}
  set rank 0
  foreach inst [lrange $chain 1 end-1] {
    dict lappend groups [scan::pin_net $inst CLK] [list [incr rank] $inst]
  }
  set ordered {}
  dict for {net members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / double([llength $members])}]
    lappend ordered [list $mean [lmap m $members {lindex $m 1}]]
  }
  set stitched [list $first]
  foreach group [lsort -real -index 0 $ordered] {
    lappend stitched {*}[lindex $group 1]
  }
  lappend stitched $last
  incr total_leaves [dict size $groups]

  # Each SI moves to its new predecessor's QN net
  set previous $head_net
  foreach inst $stitched {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr changes
    }
    set previous [scan::pin_net $inst QN]
  }

  puts $report "chain $index clock $clock flops [llength $stitched] first [$first getName] last [$last getName] leaves [dict size $groups]"
  foreach inst $stitched {
    puts $report "  [$inst getName]"
  }
}
close $report

# Buffers that a shift path left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![scan::is_buffer $inst] || [[$inst getMaster] getType] ne "CORE"} continue
    set output [scan::pin_net $inst Y]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
}
utl::info FLW 982 "scan chains stitched by clock leaf: $changes scan inputs moved, $total_leaves leaf groups, $removed idle buffers removed"
