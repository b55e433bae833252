# Hand-off SDC and Liberty view of a hardened level against its signed-off port slacks, at one corner

proc fail {message} {
  puts "FAIL  handoff_check: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
  return $file
}

# Inputs
set design [setting HANDOFF_DESIGN]
set mode [setting HANDOFF_MODE]
set check [setting HANDOFF_CHECK]
set tolerance [setting HANDOFF_TOLERANCE_PS]
set work [setting HANDOFF_WORK]
set report [setting HANDOFF_REPORT]
set libs [lmap lib [setting HANDOFF_LIB_FILES] {input_file $lib}]
set view [input_file [setting HANDOFF_VIEW]]
set sdc [input_file [setting HANDOFF_SDC]]
set figures_file [input_file [setting HANDOFF_FIGURES]]
if {$check ni {setup hold}} {
  fail "HANDOFF_CHECK is $check, not setup or hold"
}
file mkdir $work

# Signed-off slacks of the routed level
set stream [open $figures_file]
set figures [split [string trim [read $stream]] \n]
close $stream
set reference {}
set supplies {}
set corner ?
set layout ?
foreach line $figures {
  if {[catch {llength $line}]} {
    fail "$figures_file: unreadable line $line"
  }
  switch [lindex $line 0] {
    slack {
      if {[lindex $line 1] eq $check} {
        dict set reference [lindex $line 2] [lindex $line 3]
      }
    }
    supply {
      lappend supplies {*}[lrange $line 1 end]
    }
    corner {
      set corner [lindex $line 1]
    }
    layout {
      set layout [lrange $line 1 end]
    }
  }
}
if {![dict size $reference]} {
  fail "$figures_file holds no $check slack"
}

# Liberty of the corner, the level's view last
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
read_liberty $view
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  fail "$view defines [llength $cells] cells named $design, not one"
}

# The level as a macro, each pin on a port of the same name
set direction {}
set bits {}
foreach pin [get_lib_pins [get_full_name [lindex $cells 0]]/*] {
  set name [get_name $pin]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name bit]} {
    dict lappend bits $name $bit
  }
  if {$name ni $supplies} {
    dict set direction $name [string map {bidirect inout} [get_property $pin direction]]
  }
}
set declarations {}
set connections {}
dict for {name way} $direction {
  set range ""
  if {[dict exists $bits $name]} {
    set range " \[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\]"
  }
  lappend declarations "  $way$range $name;"
  lappend connections "    .$name\($name\)"
}
set wrapper $work/${design}_macro.v
set stream [open $wrapper w]
puts $stream "module ${design}_macro ([join [dict keys $direction] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $design u_$design ("
puts $stream [join $connections ",\n"]
puts $stream "  );"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design ${design}_macro

# Hand-off constraints, clocks through the driving cells to the pins as in sign-off
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} message]
set read_log [sta::redirect_string_end]
if {$read_failed} {
  fail "$sdc: $message"
}
if {[regexp -line {^.*(Warning|Error).*$} $read_log warning]} {
  fail "$sdc: $warning"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# Worst slack of each port group through the view, against sign-off's
set side [expr {$check eq "setup" ? "max" : "min"}]
set groups {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict lappend groups [regsub {\[[0-9]+\]$} [get_full_name $port] {}] $port
}
set lines {}
set failed 0
dict for {group sign_off} $reference {
  if {![dict exists $groups $group]} {
    lappend lines [format "FAIL  %-16s %12s %12s  no such port in the view" $group $sign_off -]
    set failed 1
    continue
  }
  set ports [dict get $groups $group]
  set through [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  set worst unconstrained
  foreach path_end [find_timing_paths -path_delay $side $through $ports -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "unconstrained" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne "unconstrained"} {
    set worst [format %.1f $worst]
  }
  if {$worst eq "unconstrained" && $sign_off eq "unconstrained"} {
    set verdict PASS
    set note ""
  } elseif {$worst eq "unconstrained" || $sign_off eq "unconstrained"} {
    set verdict FAIL
    set note "timed on one side only"
  } elseif {abs($worst - $sign_off) > $tolerance} {
    set verdict FAIL
    set note [format "%+.1f ps" [expr {$worst - $sign_off}]]
  } else {
    set verdict PASS
    set note [format "%+.1f ps" [expr {$worst - $sign_off}]]
  }
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  lappend lines [format "%s  %-16s %12s %12s  %s" $verdict $group $sign_off $worst $note]
}
set clock_sources {}
foreach clock [all_clocks] {
  lappend clock_sources {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
foreach group [dict keys $groups] {
  if {![dict exists $reference $group] && $group ni $clock_sources} {
    lappend lines [format "FAIL  %-16s %12s %12s  port of the view that sign-off did not time" $group - -]
    set failed 1
  }
}

set stream [open $report w]
puts $stream "Hand-off check of $design, mode $mode, $check at the $corner corner"
puts $stream "Sign-off: $figures_file, from $layout"
puts $stream "Hand-off: $sdc on $view, tolerance $tolerance ps"
puts $stream ""
puts $stream [format "      %-16s %12s %12s  %s" "port" "sign-off" "hand-off" "difference"]
puts $stream [join $lines \n]
close $stream

puts [join $lines \n]
puts "handoff_check: $design $mode $check [expr {$failed ? "FAIL" : "PASS"}], report in $report"
exit $failed
