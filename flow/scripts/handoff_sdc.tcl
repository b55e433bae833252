# Hand-off constraints of a hardened level, from its signed-off constraints on the routed layout,
# for one mode and one corner a session

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set results $::env(HANDOFF_RESULTS)
file mkdir $results

# Liberty of the corner
# Sign-off reads the ASAP7 clock gates without the condition on their falling arc, since a gate held
# open in the shift mode would otherwise pass no rising edge. The same mended copies are read here.
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIB_FILES) {
  if {[file extension $lib] eq ".lib"} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set lib [file join $results [file tail $lib]]
      set stream [open $lib w]
      puts -nonewline $stream $text
      close $stream
    }
  }
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

proc read_parasitics {} {
  if {$::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
read_parasitics

# Signed-off constraints, read as sign-off reads them
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A port load that the constraints set reaches the timer only when the parasitics are read again.
read_parasitics
sta::worst_slack_cmd max

# Arrival at each clock's reference register
set figures [list [list corner $corner] [list layout $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF)]]
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set arrival {}
  foreach {side name} {min early max late} {
    dict for {edge seconds} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
        dict set arrival $name [format %.1f [sta::time_sta_ui $seconds]]
      }
    }
  }
  if {[dict size $arrival] != 2} {
    error "no rising edge of $clock reaches its reference register $label"
  }
  lappend figures [list reference $clock early [dict get $arrival early] late [dict get $arrival late] $label]
}

# Insertion at the level's own registers, macros aside
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} continue
  set times {}
  dict for {pin corners} $pins {
    lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  lappend figures [list insertion $name mean [format %.1f [sta::time_sta_ui [lindex [dict values $means] 0]]] \
    earliest [format %.1f [tcl::mathfunc::min {*}$times]] latest [format %.1f [tcl::mathfunc::max {*}$times]] \
    registers [llength $times]]
}

# Ports by bus, clock sources and supplies aside
set supplies {}
foreach port [get_ports *] {
  if {[get_property $port direction] in {power ground}} {
    lappend supplies [get_full_name $port]
  }
}
lappend figures [list supply {*}$supplies]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set groups {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_sources} continue
  dict lappend groups [regsub {\[[0-9]+\]$} $name {}] $port
}

# Early arrival of each clock behind the driving cell of its port, at the port's loads
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port_arrival($name) 0.0
  foreach source [get_property $clock sources] {
    set edges [[lindex [$source vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set load [[$edges next] to_pin]
      dict for {edge seconds} [::clock_arrival::edges [lindex [$load vertices] 0] rise min] {
        if {[lindex $edge 0] eq $name} {
          set port_arrival($name) $seconds
        }
      }
    }
    $edges finish
  }
}

# Worst setup and hold slack of each group, and the capture latency of each bound that starts at it. The
# latency counts from the clock pin, since a bound that ignores clock latency ignores the driving cell too.
foreach {group ports} $groups {
  set through [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  foreach {check side} {setup max hold min} {
    set worst unconstrained
    set count [expr {$side eq "max" ? 1000 : 1}]
    foreach path_end [find_timing_paths -path_delay $side $through $ports -group_path_count $count -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "unconstrained" || $slack < $worst} {
        set worst $slack
      }
      set clock_path [$path_end target_clk_path]
      if {$side eq "max" && [$path_end is_path_delay] && $clock_path ne "NULL"} {
        set clock [get_name [get_property $path_end endpoint_clock]]
        if {![info exists latency($group,$clock)]} {
          set latency($group,$clock) [expr {[$clock_path arrival] - [[$path_end target_clk_edge] time] - $port_arrival($clock)}]
          lappend figures [list latency $group $clock [format %.1f [sta::time_sta_ui $latency($group,$clock)]]]
        }
      }
    }
    if {$worst ne "unconstrained"} {
      set worst [format %.1f $worst]
    }
    lappend figures [list slack $check $group $worst]
  }
}

set figures_file $results/${design}_${mode}_${corner}.figures
set stream [open $figures_file w]
puts $stream [join $figures \n]
close $stream
puts "handoff_sdc: $design $mode $corner, figures in $figures_file"


# Hand-off constraints
# Only the session that is given an output writes them, with the -max figures of one corner and the -min
# figures of another.
if {![info exists ::env(HANDOFF_OUTPUT)]} {
  exit
}

proc read_figures {file} {
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return $lines
}
set figures_of [dict create max [read_figures $::env(HANDOFF_MAX_FIGURES)] min [read_figures $::env(HANDOFF_MIN_FIGURES)]]

proc figure {side kind key} {
  foreach line [dict get $::figures_of $side] {
    if {[lindex $line 0] eq $kind && [lindex $line 1] eq $key} {
      return [lrange $line 2 end]
    }
  }
  return {}
}

# The arrival that a budget counts from, late for -max and early for -min as the timer takes it, and 0
# where the signed-off constraints had no reference register.
proc reference_arrival {clock side} {
  set arrival [figure $side reference $clock]
  if {![llength $arrival]} {
    return 0.0
  }
  return [dict get [lrange $arrival 0 3] [expr {$side eq "max" ? "late" : "early"}]]
}

# The signed-off constraints are read again in an interpreter of their own, where each query returns a
# handle to what it finds on this layout and each constraint is recorded with its file and line.
set reader [interp create]
set handles {}
set recorded {}

proc query {command args} {
  set kind ports
  if {$command in {get_clocks all_clocks}} {
    set kind clocks
  } elseif {$command ni {get_ports all_inputs all_outputs}} {
    set kind inner
  }
  set names {}
  if {$kind ne "inner"} {
    set names [lmap object [$command {*}$args] {get_full_name $object}]
  }
  set text [expr {$command in {all_inputs all_outputs all_clocks} && ![llength $args] ? "\[$command\]" : ""}]
  lappend ::handles [list $kind $names $text]
  return @[expr {[llength $::handles] - 1}]
}
foreach command {get_ports all_inputs all_outputs get_clocks all_clocks get_pins get_cells get_nets get_lib_cells
  get_lib_pins all_registers} {
  $reader alias $command query $command
}

proc mean_reference {clock} {
  return [list -clock $clock -reference_pin @mean:$clock]
}
$reader alias at_mean_arrival mean_reference

proc record {file line command args} {
  lappend ::recorded [list $file $line $command $args]
}
$reader alias record record
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_load set_input_transition
  set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_fanout set_max_capacitance} {
  $reader eval [list proc $command args \
    "record \[dict get \[info frame -1\] file\] \[dict get \[info frame -1\] line\] $command {*}\$args"]
}

proc read_constraints {file} {
  if {[file normalize $file] ne "/opt/signoff/sdc.tcl"} {
    $::reader invokehidden source $file
  }
}
$reader hide source
$reader alias source read_constraints
read_constraints $::env(HANDOFF_SDC)

# Ports as patterns, a whole bus as one
set bus_size {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_size $bus
  }
}

proc ports_text {names} {
  set bits {}
  foreach name $names {
    if {![regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
      set bus $name
    }
    dict lappend bits $bus $name
  }
  set patterns {}
  dict for {bus found} $bits {
    set found [lsort -unique -dictionary $found]
    if {[dict exists $::bus_size $bus] && [llength $found] == [dict get $::bus_size $bus]} {
      lappend patterns "$bus\[*\]"
    } else {
      lappend patterns {*}$found
    }
  }
  return "\[get_ports {[join $patterns]}\]"
}

# A word of a recorded constraint as {kind text names}, kind being inner, ports, clocks, mean or literal
proc word_of {value} {
  if {[string match @mean:* $value]} {
    return [list mean [string range $value 6 end] {}]
  }
  if {[catch {llength $value} count] || !$count || [lsearch -not -regexp $value {^@[0-9]+$}] >= 0} {
    return [list literal [list $value] {}]
  }
  set kinds {}
  set names {}
  foreach handle $value {
    lassign [lindex $::handles [string range $handle 1 end]] kind found text
    lappend kinds $kind
    lappend names {*}$found
  }
  set kinds [lsort -unique $kinds]
  if {"inner" in $kinds} {
    return inner
  }
  if {[llength $kinds] > 1 || ![llength $names]} {
    error "a query of the signed-off constraints finds no ports or clocks alone on this layout"
  }
  if {[llength $value] == 1 && $text ne ""} {
    return [list $kinds $text $names]
  }
  if {$kinds eq "clocks"} {
    return [list clocks "\[get_clocks {[join [lsort -unique $names]]}\]" $names]
  }
  return [list ports [ports_text $names] $names]
}

set valued {-clock -reference_pin -period -waveform -name -source -from -to -through -rise_from -fall_from -rise_to
  -fall_to -rise_through -fall_through -lib_cell -pin -library -from_pin -multiply_by -divide_by -edges -group}

# The words of a constraint as {option kind text names}, the option empty for a positional word
proc words_of {arguments} {
  set words {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set value [lindex $arguments $i]
    if {![string match -* $value] || [string is double -strict $value]} {
      lappend words [list {} {*}[word_of $value]]
    } elseif {$value in $::valued} {
      incr i
      lappend words [list $value {*}[word_of [lindex $arguments $i]]]
    } else {
      lappend words [list $value flag {} {}]
    }
  }
  return $words
}

proc line_of {command words} {
  set line [list $command]
  foreach word $words {
    lassign $word option kind text
    lappend line {*}[expr {$kind eq "flag" ? [list $option] : [concat $option [list $text]]}]
  }
  return [join $line]
}

proc handoff_lines {command arguments} {
  set words [words_of $arguments]
  if {[lsearch -exact -index 1 $words inner] >= 0} {
    return {}
  }
  set positional [lsearch -exact -index 0 $words {}]

  # A budget from the reference register counts from the clock port instead.
  set reference [lsearch -exact -index 0 $words -reference_pin]
  if {$command in {set_input_delay set_output_delay} && $reference >= 0} {
    set clock [lindex $words $reference 2]
    set words [lreplace $words $reference $reference]
    set sides {}
    foreach side {max min} {
      set at [lsearch -exact -index 0 $words -$side]
      if {$at >= 0} {
        lappend sides $side
        set words [lreplace $words $at $at]
      }
    }
    set positional [lsearch -exact -index 0 $words {}]
    set delay [lindex $words $positional 2]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set lines {}
    foreach side [expr {[llength $sides] ? $sides : {max min}}] {
      set folded [format %.1f [expr {$delay + $sign * [reference_arrival $clock $side]}]]
      set side_words [lreplace $words $positional $positional [list -$side flag {} {}] [list {} literal $folded {}]]
      lappend lines [line_of $command $side_words]
    }
    return $lines
  }

  # The Liberty view counts a port's setup from the clock at the pin, so a bound that ignores clock
  # latency loses the latency of the register that captures, for each port and clock.
  set from [lsearch -exact -index 0 $words -from]
  if {$command in {set_max_delay set_min_delay} && [lsearch -exact -index 0 $words -ignore_clock_latency] >= 0
      && $from >= 0 && [lindex $words $from 1] eq "ports"} {
    if {$command eq "set_min_delay" || [lsearch -glob -index 0 $words *to] >= 0 ||
        [lsearch -glob -index 0 $words *through] >= 0} {
      error "$command -ignore_clock_latency from ports has a hand-off form only as set_max_delay with -from alone"
    }
    set bound [lindex $words $positional 2]
    set by_port {}
    foreach name [lindex $words $from 3] {
      dict lappend by_port [regsub {\[[0-9]+\]$} $name {}] $name
    }
    set lines {}
    dict for {port names} $by_port {
      set captures [lsearch -all -inline -index 0 [dict get $::figures_of max] latency]
      set captures [lsearch -all -inline -exact -index 1 $captures $port]
      if {![llength $captures]} {
        error "$command from $port matches no path on this layout"
      }
      foreach capture $captures {
        lassign $capture - - clock latency
        set port_words [lreplace $words $from $from [list -from ports [ports_text $names] $names]]
        set port_words [lreplace $port_words $positional $positional \
          [list {} literal [format %.1f [expr {$bound - $latency}]] {}]]
        lappend port_words [list -to clocks "\[get_clocks {$clock}\]" $clock]
        lappend lines [line_of $command $port_words]
      }
    }
    return $lines
  }

  return [list [line_of $command $words]]
}

# Source lines, for the comments of each constraint kept
proc source_lines {file} {
  if {![info exists ::source_lines($file)]} {
    set stream [open $file]
    set ::source_lines($file) [split [read $stream] \n]
    close $stream
  }
  return $::source_lines($file)
}

proc is_comment {lines line} {
  return [string match #* [string trim [lindex $lines [expr {$line - 1}]]]]
}

proc paragraph_start {lines line} {
  while {$line > 1 && [string trim [lindex $lines [expr {$line - 2}]]] ne ""} {
    incr line -1
  }
  return $line
}

# The first comment line of a paragraph, or of the nearest paragraph above that opens with comments; 0 if none
proc heading_of {lines start} {
  while {![is_comment $lines $start]} {
    set line [expr {$start - 1}]
    while {$line > 0 && [string trim [lindex $lines [expr {$line - 1}]]] eq ""} {
      incr line -1
    }
    if {$line == 0} {
      return 0
    }
    set start [paragraph_start $lines $line]
  }
  return $start
}

# Each paragraph of the signed-off constraints that keeps a constraint keeps its heading, and a constraint
# keeps the comments right above it. The title line goes into the header instead.
set text {}
set shown [list $::env(HANDOFF_SDC):1]
set paragraphs {}
foreach item $recorded {
  lassign $item file line command arguments
  set lines [handoff_lines $command $arguments]
  if {![llength $lines]} continue
  set source [source_lines $file]
  set start [paragraph_start $source $line]
  if {"$file:$start" ni $paragraphs} {
    lappend paragraphs $file:$start
    lappend text ""
    set heading [heading_of $source $start]
    if {$heading && "$file:$heading" ni $shown} {
      lappend shown $file:$heading
      for {set end $heading} {[is_comment $source $end]} {incr end} {
        lappend text [lindex $source [expr {$end - 1}]]
      }
    }
  }
  set first $line
  while {$first > $start && [is_comment $source [expr {$first - 1}]]} {
    incr first -1
  }
  if {$first < $line && "$file:$first" ni $shown} {
    lappend shown $file:$first
    lappend text {*}[lrange $source [expr {$first - 1}] [expr {$line - 2}]]
  }
  lappend text {*}$lines
}

# Header with the arrivals taken in
set max_corner [lindex [lsearch -inline -index 0 [dict get $figures_of max] corner] 1]
set min_corner [lindex [lsearch -inline -index 0 [dict get $figures_of min] corner] 1]
set header [list "# Generated by flow/scripts/handoff_sdc.tcl from $::env(HANDOFF_SDC) and $::env(HANDOFF_ODB)"]
set title [lindex [source_lines $::env(HANDOFF_SDC)] 0]
if {[string match #* $title]} {
  lappend header $title
}
lappend header "#" \
  "# The signed-off budgets count from each clock's arrival at a register near the mean of the level's own" \
  "# registers. That arrival is added here to each input delay and taken from each output delay, so that" \
  "# the budgets count from the edge at the clock port (ps):" \
  "#" \
  [format "#   %-12s %-22s %s" clock "-max, late at $max_corner" "-min, early at $min_corner"]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  lappend header [format "#   %-12s %-22s %s" $clock [reference_arrival $clock max] [reference_arrival $clock min]]
}
lappend header "#" \
  "# A bound that ignores clock latency loses that of the register that captures, since the Liberty view" \
  "# counts from the clock at the pin."

set stream [open $::env(HANDOFF_OUTPUT) w]
puts $stream [join [concat $header $text] \n]
close $stream
puts "handoff_sdc: $design $mode, hand-off SDC in $::env(HANDOFF_OUTPUT)"
