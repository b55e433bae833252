# Timing view of a hardened level with the signed-off derates and port drivers, for one mode and corner

set design $::env(DERATE_DESIGN)
set work $::env(DERATE_WORK)
file mkdir $work

suppress_message STA 1212
foreach lib $::env(DERATE_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DERATE_ODB)

proc read_parasitics {} {
  if {$::env(DERATE_SPEF) ne ""} {
    read_spef $::env(DERATE_SPEF)
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
read_parasitics

# Signed-off constraints by kind of command
# The port budgets are dropped, since each port is timed here from a delay of 0 at the clock pin.
# The derates and drivers are held back until the view's own figures have been measured.
set stream [open $::env(DERATE_SDC)]
set lines [split [read $stream] \n]
close $stream
set parts [dict create base {} derate {} drive {}]
set command ""
foreach line $lines {
  append command $line \n
  if {![info complete $command]} continue
  regexp {^\s*(\S*)} $command -> word
  switch -regexp -- $word {
    {^set_(input|output)_delay$} {}
    {^set_timing_derate$} { dict append parts derate $command }
    {^set_driving_cell$} { dict append parts drive $command }
    default { dict append parts base $command }
  }
  set command ""
}
foreach part {derate drive} {
  if {[dict get $parts $part] eq ""} {
    error "$::env(DERATE_SDC) has no [dict get {derate set_timing_derate drive set_driving_cell} $part]"
  }
}
foreach part {base derate drive} {
  set stream [open $work/$part.sdc w]
  puts -nonewline $stream [dict get $parts $part]
  close $stream
}

# As write_timing_model saw the level: no derate, an ideal edge at every pin
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $work/base.sdc
set_propagated_clock [all_clocks]
read_parasitics

# The view as written
# Each arc is kept as {pin related type} -> {table {index values}}.
proc read_view {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set arcs {}
  set capacitance {}
  set direction {}
  set pin ""
  set table ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^direction : (\w+);} $line -> way] && $pin ne ""} {
      dict set direction $pin $way
    } elseif {[regexp {^capacitance : ([-0-9.eE+]+);} $line -> value] && $pin ne ""} {
      dict set capacitance $pin $value
    } elseif {$line eq "timing() \{"} {
      set related ""
      set type ""
    } elseif {[regexp {^related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^(\w+)\((\w+)\) \{$} $line -> table]} {
      set index {}
    } elseif {[regexp {^index_1\("([^"]+)"\);} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^values\("([^"]+)"\);} $line -> numbers]} {
      dict set arcs [list $pin $related $type] $table [list $index [split [string map {" " ""} $numbers] ,]]
    }
  }
  return [list $arcs $capacitance $direction]
}
lassign [read_view $::env(DERATE_VIEW)] arcs capacitance direction
if {![dict size $arcs]} {
  error "$::env(DERATE_VIEW) holds no timing arc"
}

# Linear in the load, extrapolated at the ends, as the timer reads a one-dimensional table
proc table_at {table load} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Clocks by source pin
set clock_of {}
set source_pin {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
    dict set source_pin [get_full_name $source] $source
  }
}

# Kinds of arc: the check or delay, the path side and the clock edge
set kinds {
  setup_rising {check max rise} setup_falling {check max fall} recovery_rising {check max rise}
  recovery_falling {check max fall} hold_rising {check min rise} hold_falling {check min fall}
  removal_rising {check min rise} removal_falling {check min fall}
  rising_edge {delay {} rise} falling_edge {delay {} fall}
  min_clock_tree_path {latency {} {}} max_clock_tree_path {latency {} {}}
}
dict for {key tables} $arcs {
  lassign $key pin related type
  if {![dict exists $kinds $type]} {
    error "$::env(DERATE_VIEW): $pin has a $type arc, which this step does not carry over"
  }
  if {[lindex [dict get $kinds $type] 0] ne "latency" && ![dict exists $clock_of $related]} {
    error "$::env(DERATE_VIEW): $pin is related to $related, which is no clock source"
  }
}

# Budgets of our own: each port at 0 from the clock of each of its arcs
set port_clocks {}
dict for {key tables} $arcs {
  lassign $key pin related type
  if {[lindex [dict get $kinds $type] 0] ne "latency"} {
    dict lappend port_clocks $pin [dict get $clock_of $related]
  }
}
dict for {pin clocks} $port_clocks {
  set port [get_ports $pin]
  set command [expr {[get_property $port direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
  foreach clock [lsort -unique $clocks] {
    $command 0 -clock $clock -add_delay $port
  }
}

# Delay of the constraints' driving cell into each pin of the view, as the level above times it
# The view counts every arc from its pins, and the level above drives them through the pin capacitance
# alone, not through the level's own wiring, so that delay is taken from a timer session on the view.
set global_derates [lsearch -all -inline -regexp [split [dict get $parts derate] \n] {^\s*set_timing_derate\s.*-\w+\s*$}]
set script [list "suppress_msg 1212"]
foreach lib [concat $::env(DERATE_LIB_FILES) [list $::env(DERATE_VIEW)]] {
  lappend script [list read_liberty $lib]
}
set buses {}
dict for {pin way} $direction {
  if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> name bit]} {
    dict lappend buses $name $bit
  } else {
    dict set buses $pin {}
  }
  dict set ways [regsub {\[[0-9]+\]$} $pin {}] $way
}
set wrapper [file join $work ${design}_macro.v]
set stream [open $wrapper w]
puts $stream "module ${design}_macro ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
  set range [expr {[llength $bits] ? " \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]" : ""}]
  puts $stream "  [dict get $ways $name]$range $name;"
}
puts $stream "  $design u_view ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $stream "endmodule"
close $stream
lappend script [list read_verilog $wrapper] [list link_design ${design}_macro]
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  lappend script "create_clock -name [get_name $clock] -period [sta::time_sta_ui [$clock period]] \[get_ports [list $sources]\]"
}
lappend script "set_propagated_clock \[all_clocks\]" {*}[split [string trim [dict get $parts drive]] \n]
dict for {pin clocks} $port_clocks {
  if {[dict get $direction $pin] ne "input"} continue
  foreach clock [lsort -unique $clocks] {
    lappend script "set_input_delay 0 -clock $clock -add_delay \[get_ports [list $pin]\]"
  }
}
set driven [concat [dict keys $port_clocks] [dict keys $source_pin]]
set measure {
  sta::worst_slack_cmd max
  foreach pin $driven {
    if {[get_property [get_ports $pin] direction] ne "input"} continue
    foreach rf {rise fall} {
      foreach side {max min} {
        set at_port [get_property [sta::get_port_pin [get_ports $pin]] arrival_${side}_$rf]
        set at_view [get_property [get_pins u_view/$pin] arrival_${side}_$rf]
        if {$at_port ne "" && $at_view ne ""} {
          puts $stream [list $config $pin $rf $side [expr {$at_view - $at_port}]]
        }
      }
    }
  }
}
lappend script [list set driven $driven] "set stream \[open [list [file join $work drivers.txt]] w\]"
lappend script {*}$global_derates "set config signoff" $measure "unset_timing_derate" "set config nominal" $measure \
  "close \$stream"
set stream [open [file join $work drivers.tcl] w]
puts $stream [join $script \n]
close $stream
exec sta -no_splash -exit -threads 1 [file join $work drivers.tcl] < /dev/null > [file join $work drivers.log] 2>@1
set stream [open [file join $work drivers.txt]]
foreach line [split [string trim [read $stream]] \n] {
  lassign $line config pin rf side delay
  set driver($config,$pin,$rf,$side) $delay
}
close $stream

proc driver_delay {config pin rf side} {
  if {![info exists ::driver($config,$pin,$rf,$side)]} {
    error "no $rf $side arrival of the driving cell at the view's pin $pin"
  }
  return $::driver($config,$pin,$rf,$side)
}

# Worst figure of a check arc over the level's endpoints, as write_timing_model forms it: data delay from
# the pin less the clock latency plus the library margin for setup, and the reverse for hold. An endpoint
# may be reached from the pin's budget in each clock (the complex's resets have one in core_clk and one in
# mem_clk), so each endpoint gives a path for every launch.
proc check_figure {pin clock side edge rf} {
  set figure ""
  foreach path_end [find_timing_paths -path_delay $side -${rf}_from [get_ports $pin] -group_path_count 1000000 \
                      -endpoint_path_count [expr {4 * [llength [all_clocks]]}]] {
    if {[$path_end is_unconstrained]} continue
    set target [$path_end target_clk_edge]
    if {$target eq "NULL" || [get_name [$target clock]] ne $clock || [$target transition] ne [dict get {rise ^ fall v} $edge]} continue
    if {![regexp {^\S+ \S+ \S+ (\S+) } [[$path_end path] tag] -> launch] || $launch ne $clock} continue
    set data [$path_end data_arrival_time]
    set latency [$path_end target_clk_delay]
    set margin [$path_end margin]
    set value [sta::time_sta_ui [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]]
    if {$figure eq "" || $value > $figure} {
      set figure $value
    }
  }
  return $figure
}

# Clock to output over the paths that the clock's edge launches, the latest or the earliest
proc output_figure {pin clock side edge rf} {
  set figure ""
  set edge_time [[sta::find_clock $clock] time $edge]
  foreach path_end [find_timing_paths -path_delay $side -${rf}_to [get_ports $pin] -group_path_count 1000 \
                      -endpoint_path_count 1000] {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$path_end path] tag] -> launch mark]} continue
    if {$launch ne $clock || $mark ne [dict get {rise ^ fall v} $edge]} continue
    set value [sta::time_sta_ui [expr {[$path_end data_arrival_time] - $edge_time}]]
    if {$figure eq "" || ($side eq "max" ? $value > $figure : $value < $figure)} {
      set figure $value
    }
  }
  return $figure
}

proc measure {config} {
  dict for {key tables} $::arcs {
    lassign $key pin related type
    lassign [dict get $::kinds $type] kind side edge
    if {$kind eq "latency"} continue
    set clock [dict get $::clock_of $related]
    foreach rf {rise fall} {
      if {$kind eq "check"} {
        set ::figure($config,$key,$rf) [check_figure $pin $clock $side $edge $rf]
      } elseif {$kind eq "delay"} {
        foreach side {max min} {
          set ::figure($config,$key,$rf,$side) [output_figure $pin $clock $side $edge $rf]
        }
      }
    }
  }
}

sta::worst_slack_cmd max
measure ideal

# The view must be write_timing_model's of this layout, mode and corner, and not yet moved.
set tolerance 0.05
dict for {key tables} $arcs {
  lassign $key pin related type
  if {[lindex [dict get $kinds $type] 0] ne "check"} continue
  foreach rf {rise fall} {
    if {![dict exists $tables ${rf}_constraint]} continue
    set written [lindex [dict get $tables ${rf}_constraint] 1 0]
    set ideal $figure(ideal,$key,$rf)
    if {$ideal eq ""} {
      error "$pin: no $type path for a $rf edge on this layout"
    }
    if {abs($ideal - $written) > $tolerance} {
      error [format "%s %s %s: %.3f ps in %s, but %.3f ps on this layout from an ideal edge" \
        $pin $type $rf $written $::env(DERATE_VIEW) $ideal]
    }
  }
}

# As sign-off times the level: derates, port drivers and its further checks
read_sdc $work/derate.sdc
read_sdc $work/drive.sdc
read_parasitics
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::worst_slack_cmd max
measure signoff

# Clock to output with the drivers but without the derates, since the level above derates a delay arc
# as it derates any cell's. A check arc is not derated there, so the check arcs carry the derates.
unset_timing_derate
sta::worst_slack_cmd max
measure nominal

# Output tables at each load of their index
# write_timing_model gives an output the table of its driving cell, with the level's wire behind that cell
# counted as the pin's capacitance, so the wire's resistance is left out: an output whose driving cell stands
# far from its pin reached the level above tens of ps later, and with a slower edge, than its view gave.
# Each point of an output's delay and transition tables is therefore timed on the level itself: the port's
# load is set to what, with the pin's own capacitance, makes up the table's load at that point, and the point
# takes the clock-to-output and the slew at the port. Loads below the pin's own capacitance, which the level
# above never presents, are timed at no load and then continue the table's first slope down to them: a
# table flat there gave the resizer a driver of no resistance, and its repair_timing stopped on a
# segmentation fault at the level above.
# An output arc that no path of this mode follows (the complex's scan outputs in the functional mode, where
# scan_en holds their gating low) is kept as written and named in the report.
set output_side [dict get {late max early min} $::env(DERATE_OUTPUT_ARC)]
set output_keys {}
set unpathed {}
dict for {key tables} $arcs {
  if {[lindex [dict get $kinds [lindex $key 2]] 0] ne "delay"} continue
  set found [lmap rf {rise fall} {expr {$figure(nominal,$key,$rf,$output_side) ne ""}}]
  if {$found eq "0 0"} {
    lappend unpathed $key
    continue
  }
  if {$found ne "1 1"} {
    error "[lindex $key 0]: a path from [lindex $key 1] for one edge of the output only"
  }
  lappend output_keys $key
  set index ""
  dict for {table content} $tables {
    if {![regexp {^cell_(rise|fall)$|^(rise|fall)_transition$} $table]} continue
    if {$index eq ""} {
      set index [lindex $content 0]
    } elseif {[lindex $content 0] ne $index} {
      error "$::env(DERATE_VIEW): the tables of [lindex $key 0] have different load indices"
    }
  }
  if {$index eq ""} {
    error "$::env(DERATE_VIEW): [lindex $key 0] has a [lindex $key 2] arc without a table"
  }
  dict set output_index $key $index
}
foreach key $output_keys {
  lassign $key pin
  set constraint_load($pin) [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $pin] max]]
}
set points [tcl::mathfunc::max 0 {*}[lmap key $output_keys {llength [dict get $output_index $key]}]]
for {set point 0} {$point < $points} {incr point} {
  foreach key $output_keys {
    lassign $key pin
    set index [dict get $output_index $key]
    set load [lindex $index [expr {min($point, [llength $index] - 1)}]]
    set_load [expr {max(0.0, $load - [dict get $capacitance $pin])}] [get_ports $pin]
  }
  # A port load set after the parasitics leaves the port's wire out until they are read again.
  read_parasitics
  sta::worst_slack_cmd max
  foreach key $output_keys {
    lassign $key pin related type
    lassign [dict get $kinds $type] kind side edge
    set clock [dict get $clock_of $related]
    set port_pin [sta::get_port_pin [get_ports $pin]]
    foreach rf {rise fall} {
      set value [output_figure $pin $clock $output_side $edge $rf]
      if {$value eq ""} {
        error "$pin: no path from $related for a $rf edge on this layout"
      }
      lappend loaded($key,cell_$rf) [expr {$value - [driver_delay nominal $related $edge $output_side]}]
      lappend loaded($key,${rf}_transition) [get_property $port_pin slew_${output_side}_$rf]
    }
  }
}

# A table's points below the pin's own capacitance on the line through its figure at the pin's capacitance
# and the first point above it
proc extend_below {index values capacitance pin} {
  set first ""
  for {set i 0} {$i < [llength $index]} {incr i} {
    if {[lindex $index $i] >= $capacitance + 0.5} { set first $i; break }
  }
  if {$first eq ""} {
    error "$pin: its capacitance of $capacitance is above every load of its table"
  }
  if {$first == 0} {
    return $values
  }
  set at_pin [lindex $values 0]
  set slope [expr {([lindex $values $first] - $at_pin) / ([lindex $index $first] - $capacitance)}]
  if {$slope <= 0} {
    error "$pin: its table does not rise with the load above its own capacitance"
  }
  for {set i 0} {$i < $first} {incr i} {
    lset values $i [expr {max(0.1 * $at_pin, $at_pin + $slope * ([lindex $index $i] - $capacitance))}]
  }
  return $values
}

# New figure of each arc
# A check arc takes sign-off's figure less the drivers into the view's pins. A delay or transition table
# takes the figures timed at its loads above, with the clock's driver taken off the delay. The timer reads
# only the first of two arcs alike, so each output keeps one, from the path that DERATE_OUTPUT_ARC names:
# the latest for a setup corner, the earliest for the hold corner. The report gives each table at the
# constraints' load plus the pin's own capacitance, which the timer adds to it.
set new_tables {}
set rows {}
dict for {key tables} $arcs {
  lassign $key pin related type
  lassign [dict get $kinds $type] kind side edge
  if {$kind eq "latency" || $key in $unpathed} continue
  set clock_pin $related
  dict for {table content} $tables {
    if {![regexp {^(rise|fall)_constraint$|^cell_(rise|fall)$|^(rise|fall)_transition$} $table -> check_rf delay_rf slew_rf]} continue
    set rf "$check_rf$delay_rf$slew_rf"
    lassign $content index values
    if {$kind eq "check"} {
      set signoff $figure(signoff,$key,$rf)
      if {$signoff eq ""} {
        error "$pin: no $type path for a $rf edge on this layout"
      }
      set written [lindex $values 0]
      set opposite [dict get {max min min max} $side]
      set sign [expr {$side eq "max" ? 1 : -1}]
      set target [expr {$signoff - $sign * [driver_delay signoff $pin $rf $side] + $sign * [driver_delay signoff $clock_pin $edge $opposite]}]
      set offset [expr {$target - $written}]
      set new_values [lmap value $values {expr {$value + $offset}}]
    } else {
      set new_values [extend_below $index [lrange $loaded($key,$table) 0 [expr {[llength $values] - 1}]] \
        [dict get $capacitance $pin] $pin]
      set load [expr {$constraint_load($pin) + [dict get $capacitance $pin]}]
      set written [table_at $content $load]
      set target [table_at [list $index $new_values] $load]
      set offset [expr {$target - $written}]
    }
    dict set new_tables $key $table [lmap value $new_values {format %.5f $value}]
    lappend rows [list $pin $type $table $written $target $offset]
  }
}

# Derated view
# The tables are replaced in the text as written, so that every other group and attribute stays.
set stream [open $::env(DERATE_VIEW)]
set text [read $stream]
close $stream
set output {}
set pin ""
set replaced 0
foreach line [split $text \n] {
  set trimmed [string trim $line]
  if {[regexp {^pin\("([^"]+)"\)} $trimmed -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^bus\(} $trimmed]} {
    set pin ""
  } elseif {$trimmed eq "timing() \{"} {
    set related ""
    set type ""
  } elseif {[regexp {^related_pin : "([^"]+)";} $trimmed -> related]} {
  } elseif {[regexp {^timing_type : (\w+);} $trimmed -> type]} {
  } elseif {[regexp {^(\w+)\(\w+\) \{$} $trimmed -> table]} {
  } elseif {[regexp {^values\(} $trimmed] && [dict exists $new_tables [list $pin $related $type] $table]} {
    regexp {^(\s*)} $line -> indent
    set line "${indent}values(\"[join [dict get $new_tables [list $pin $related $type] $table] ,]\");"
    incr replaced
  }
  lappend output $line
}
set expected 0
dict for {key tables} $new_tables {
  incr expected [dict size $tables]
}
if {$replaced != $expected} {
  error "$::env(DERATE_VIEW): $replaced of $expected tables replaced"
}
set stream [open $::env(DERATE_OUTPUT) w]
puts -nonewline $stream [join $output \n]
close $stream

# The derated view must read back, and with the figures meant
read_liberty $::env(DERATE_OUTPUT)
set written_arcs [lindex [read_view $::env(DERATE_OUTPUT)] 0]
set wrong 0
dict for {key tables} $new_tables {
  dict for {table values} $tables {
    if {![dict exists $written_arcs $key $table] ||
        [lsearch -exact -not [lmap a [lindex [dict get $written_arcs $key $table] 1] b $values {expr {abs($a - $b) < 1e-4}}] 1] >= 0} {
      puts "view_derate: [lindex $key 0] [lindex $key 2] $table reads back other figures"
      incr wrong
    }
  }
}
if {$wrong || [dict size $written_arcs] != [dict size $arcs]} {
  error "$::env(DERATE_OUTPUT): $wrong tables differ from the figures meant, [dict size $written_arcs] arcs of [dict size $arcs]"
}

# Offsets by port and by bus
set stream [open $::env(DERATE_REPORT) w]
puts $stream "Offsets of $::env(DERATE_OUTPUT) against $::env(DERATE_VIEW) (ps)"
puts $stream "Layout $::env(DERATE_ODB) $::env(DERATE_SPEF), constraints $::env(DERATE_SDC), outputs from the $::env(DERATE_OUTPUT_ARC) path"
puts $stream ""
puts $stream [format "%-20s %-14s %-16s %10s %10s %8s" pin arc table written derated offset]
set buses {}
foreach row $rows {
  lassign $row pin type table written target offset
  puts $stream [format "%-20s %-14s %-16s %10.2f %10.2f %+8.2f" $pin $type $table $written $target $offset]
  dict lappend buses [list [regsub {\[[0-9]+\]$} $pin {}] $type] $offset
}
foreach key $unpathed {
  puts $stream [format "%-20s %-14s no path in this mode, kept as written" [lindex $key 0] [lindex $key 2]]
}
close $stream
dict for {key offsets} $buses {
  puts [format "view_derate: %-16s %-14s %+7.1f to %+7.1f ps" {*}$key [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
if {[llength $unpathed]} {
  puts "view_derate: [llength $unpathed] output arcs without a path in this mode kept as written:\
    [lmap key $unpathed {lindex $key 0}]"
}
puts "view_derate: $design, [llength $rows] tables of $::env(DERATE_VIEW) moved, derated view in $::env(DERATE_OUTPUT)"
