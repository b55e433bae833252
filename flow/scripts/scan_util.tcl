# Netlist queries shared by the scan scripts

namespace eval scan {
  proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
  }

  proc is_clock_gate {inst} {
    return [regexp {^ICG} [[$inst getMaster] getName]]
  }

  proc is_flop {inst} {
    return [regexp {^(DFFHQN|SDFH)x} [[$inst getMaster] getName]]
  }

  proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      return NULL
    }
    return [$iterm getNet]
  }

  # The input port that drives a clock pin, through buffers, inverters and clock gates
  proc clock_root {net} {
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[is_clock_gate $driver]} {
          set next [pin_net $driver CLK]
        } elseif {[is_buffer $driver]} {
          set next [pin_net $driver A]
        }
      }
      set net $next
    }
    return ""
  }

  # Flip-flops whose D input is reached from the net through buffers and inverters alone
  proc flops_fed_by {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[is_buffer $inst]} {
          set output [pin_net $inst Y]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        }
      }
    }
    return $found
  }

  # Both stages of every synchronizer that samples one of the named reset ports
  proc reset_synchronizer_flops {ports} {
    set block [ord::get_db_block]
    set stages {}
    foreach port $ports {
      foreach first [flops_fed_by [[$block findBTerm $port] getNet]] {
        lappend stages $first {*}[flops_fed_by [pin_net $first QN]]
      }
    }
    return $stages
  }
}
