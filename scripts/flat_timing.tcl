# Flat timing of ccx_top and its eight tiles at one corner in one mode

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL  flat_timing: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL  flat_timing: missing or empty input $file"
    exit 1
  }
  return $file
}

# Inputs
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set report [setting FLAT_REPORT]
set sdc [input_file constraints/ccx_top.$mode.sdc]
set libs [lmap lib [setting FLAT_LIBS] {input_file $lib}]
set tile_netlist [input_file [setting FLAT_TILE_NETLIST]]
set top_netlist [input_file [setting FLAT_TOP_NETLIST]]
set tile_spef [input_file [setting FLAT_TILE_SPEF]]
set top_spef [input_file [setting FLAT_TOP_SPEF]]

# Liberty of the corner: standard cells and SRAM macros
foreach lib $libs {
  read_liberty $lib
}

# Netlists
# The tile is read as a module, so that its own cells are timed and not its Liberty view.
read_verilog $tile_netlist
read_verilog $top_netlist
link_design ccx_top

set tiles [get_cells -filter "ref_name == ccx_tile" *]
if {[llength $tiles] != 8} {
  puts "FAIL  flat_timing: ccx_top holds [llength $tiles] instances of ccx_tile, not 8"
  exit 1
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    puts "FAIL  flat_timing: [get_full_name $tile] is linked to a Liberty cell, not to the tile netlist"
    exit 1
  }
}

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
  puts "FAIL  flat_timing: loaded nets without parasitics, such as $bare"
  exit 1
}

# Constraints of the mode, clocks through the built trees
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which in shift would leave
# every gated register untimed. The constant is moved from the scan_en port to the scan flops' SE
# pins, so the clock gates stay open, and the gates' own SE pins, still high in this mode, are not
# timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  set_false_path -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
}

# Every register must see its clock edge.
set stopped {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin arrival_max_rise] eq "-INF"} {
    lappend stopped [get_full_name $pin]
  }
}
if {[llength $stopped]} {
  puts "FAIL  flat_timing: [llength $stopped] register clock pins get no clock edge, such as [lrange $stopped 0 4]"
  exit 1
}

# The SRAMs have a typical view only, so their cells are derated by 10%, as inside the tile.
set sram_cells [get_lib_cells -filter is_memory */*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# A port load set after the parasitics leaves the port's wire out until they are read again. The
# tiles' files follow the top's, since the top's alone would cut every net that enters a tile.
read_parasitics

# Worst slack and totals
set lines {}
set failed 0
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1.0} {
    lappend lines [format "FAIL  %-5s no path is timed" $check]
    set failed 1
    continue
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  set passed [expr {$worst >= 0.0}]
  if {!$passed} {
    set failed 1
  }
  lappend lines [format "%-5s %-5s worst slack %8.1f ps  TNS %12.1f ps  %d endpoints failing" \
    [expr {$passed ? "PASS" : "FAIL"}] $check $worst $total $failing]
}

set stream [open $report w]
puts $stream "Flat timing of ccx_top, corner $corner, mode $mode"
puts $stream "Netlists $top_netlist and $tile_netlist"
puts $stream "Parasitics $top_spef, and $tile_spef in each of the 8 tiles"
puts $stream ""
puts $stream [join $lines \n]
close $stream

# Worst endpoints of each path group, then the worst paths in full
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report

puts [join $lines \n]
puts "flat_timing: report in $report"
exit $failed
