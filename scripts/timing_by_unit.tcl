# Slack of a placed, clocked or routed level at one corner, with the worst endpoint of each unit

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)

if {$::env(TIMING_PROPAGATED)} {
  set ::clock_tree_built 1
}
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
if {$::env(TIMING_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# Extracted parasitics of a routed level, or the placement estimate
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Totals
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
puts "setup endpoints failing: [sta::endpoint_violation_count max]"
puts "hold endpoints failing: [sta::endpoint_violation_count min]"
if {$::env(TIMING_PROPAGATED)} {
  report_clock_skew
  report_clock_latency
}

# Worst setup endpoint of each unit, a unit being the first two levels of the hierarchy or a port
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {![string match u_* $name]} {
    regsub {\[.*$} $name {} port
    return "port $port"
  }
  set levels [lrange [split [regsub {/[^/]*$} $name {}] .] 0 end-1]
  return [join [lrange $levels 0 1] .]
}

sta::redirect_string_begin
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end
set table [sta::redirect_string_end]
set worst {}
foreach line [split $table \n] {
  if {[llength $line] != 6 || ![string is double -strict [lindex $line 4]]} continue
  lassign $line endpoint cell required arrival slack
  set unit [unit_of $endpoint]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $endpoint]
  }
}
puts "\nWorst setup slack by unit (ps)"
foreach entry [lsort -real -index 1 [lmap {unit value} $worst {list $unit [lindex $value 0] [lindex $value 1]}]] {
  puts [format "%-40s %9.1f  %s" {*}$entry]
}

# Worst paths in full
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
