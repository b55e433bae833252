# Flat clock insertion delay and skew of ccx_top and its eight tiles, functional mode

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL  flat_clock: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL  flat_clock: missing or empty input $file"
    exit 1
  }
  return $file
}

proc limit {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# Inputs
set report [setting FLAT_REPORT]
set sdc [input_file constraints/ccx_top.func.sdc]
set libs [lmap lib [setting FLAT_LIBS] {input_file $lib}]
set tile_netlist [input_file [setting FLAT_TILE_NETLIST]]
set top_netlist [input_file [setting FLAT_TOP_NETLIST]]
set tile_spef [input_file [setting FLAT_TILE_SPEF]]
set top_spef [input_file [setting FLAT_TOP_SPEF]]
set insertion_cap [limit CLOCK_INSERTION_CAP_PS 595]
set skew_cap [limit CLOCK_SKEW_CAP_PS 100]

# Liberty of the slow corner: standard cells and SRAM macros
foreach lib $libs {
  read_liberty $lib
}

# Netlists, the tile as a module
read_verilog $tile_netlist
read_verilog $top_netlist
link_design ccx_top

set tiles [get_cells -filter "ref_name == ccx_tile" *]
if {[llength $tiles] != 8} {
  puts "FAIL  flat_clock: ccx_top holds [llength $tiles] instances of ccx_tile, not 8"
  exit 1
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    puts "FAIL  flat_clock: [get_full_name $tile] is linked to a Liberty cell, not to the tile netlist"
    exit 1
  }
}
set tile_names [lmap tile $tiles {get_full_name $tile}]

# Parasitics, the tile's once for each instance
proc read_parasitics {} {
  global top_spef tile_spef tiles
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}
read_parasitics

# A driver with loads but no parasitics would be timed with no wire at all.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set bare {}
foreach name [lrange [split $unannotated \n] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
  if {[llength $bare] == 5} break
}
if {[llength $bare]} {
  puts "FAIL  flat_clock: loaded nets without parasitics, such as $bare"
  exit 1
}

# Functional constraints, clocks through the built trees
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A port load set after the parasitics leaves the port's wire out until they are read again.
read_parasitics

# Sinks
# Every flop's clock pin, and every clock pin of the SRAMs. The register file's write clock has no
# clock-to-output arc, so it is not among the registers' clock pins and is added here.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter is_memory *] -filter is_clock]
foreach pin $macro_pins {
  dict set sinks [get_full_name $pin] $pin
}

# Late arrival of the rising edge at each sink, with the SDC's derates, by clock
set arrivals {}
set unclocked {}
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || $arrival eq "-INF"} {
    lappend unclocked $name
    continue
  }
  dict lappend arrivals [get_property [lindex $clocks 0] name] [list $arrival $name]
}

set lines [list [format "sinks: %d flop and %d SRAM clock pins" \
  [expr {[dict size $sinks] - [llength $macro_pins]}] [llength $macro_pins]]]
set details {}
set failed 0
if {[llength $unclocked]} {
  lappend lines "FAIL  [llength $unclocked] sinks without a single clock edge, such as [lrange $unclocked 0 4]"
  set failed 1
}

foreach clock {core_clk mem_clk} {
  if {![dict exists $arrivals $clock]} {
    lappend lines "FAIL  $clock reaches no sink"
    set failed 1
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap entry $sorted {lindex $entry 0}]] / [llength $sorted]}]
  set skew [expr {$latest - $earliest}]
  set figures [format "%d sinks, insertion max %.1f min %.1f mean %.1f ps, skew %.1f ps" \
    [llength $sorted] $latest $earliest $mean $skew]

  # The specification's caps hold for core_clk, from the corner pin. mem_clk is reported only.
  if {$clock eq "core_clk"} {
    set passed [expr {$latest <= $insertion_cap && $skew <= $skew_cap}]
    if {!$passed} {
      set failed 1
    }
    lappend lines [format "%-5s %s: %s (caps %s and %s ps)" [expr {$passed ? "PASS" : "FAIL"}] \
      $clock $figures $insertion_cap $skew_cap]
  } else {
    lappend lines "INFO  $clock: $figures"
  }

  # By level: the top's own sinks and each tile instance
  set levels {}
  foreach entry $sorted {
    lassign $entry arrival name
    set level [lindex [split $name /] 0]
    if {$level ni $tile_names} {
      set level ccx_top
    }
    dict lappend levels $level $arrival
  }
  lappend details "" "$clock by level (ps)"
  foreach level [lsort -dictionary [dict keys $levels]] {
    set values [dict get $levels $level]
    lappend details [format "  %-8s %6d sinks  min %8.1f  max %8.1f  mean %8.1f" $level [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]]
  }

  lappend details "$clock, latest sinks (ps)"
  foreach entry [lrange [lreverse $sorted] 0 9] {
    lappend details [format "  %8.1f  %s" {*}$entry]
  }
  lappend details "$clock, earliest sinks (ps)"
  foreach entry [lrange $sorted 0 9] {
    lappend details [format "  %8.1f  %s" {*}$entry]
  }
}

set stream [open $report w]
puts $stream "Flat clock insertion delay and skew of ccx_top, functional mode"
puts $stream "Netlists $top_netlist and $tile_netlist"
puts $stream "Parasitics $top_spef, and $tile_spef in each of the 8 tiles"
puts $stream ""
puts $stream [join [concat $lines $details] \n]
close $stream

puts [join $lines \n]
puts "flat_clock: report in $report"
exit $failed
