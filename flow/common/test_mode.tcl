# Test-mode timing set-up

# Keep the clock gate override off the clock gates
# Shift mode holds the override port at 1 by case analysis, and through the clock gate wrapper that holds each
# ICG's SE at 1. OpenSTA then passes only the falling clock edge through the ICG, so every register behind a
# gate goes untimed, while sign-off times them. Here the port's constant is moved onto its leaf loads, except the
# loads whose logic ends on an ICG's SE within a few cells. Those SE pins stay unknown, the ICG passes both
# edges, and everything else sees the same constant as before. Works on a flat or a hierarchical netlist.
proc release_clock_gate_overrides {ports} {
  foreach name $ports {
    set port_pin [sta::find_pin $name]
    if {$port_pin eq "NULL" || $port_pin eq ""} {
      error "release_clock_gate_overrides: no port $name"
    }
    set value [override_value $port_pin]
    set loads [override_loads [[$port_pin term] net] $value]
    set held 0
    set freed 0
    unset_case_analysis [get_ports $name]
    foreach {pin pin_value} $loads {
      if {[reaches_clock_gate_enable [$pin instance] 3]} {
        incr freed
      } else {
        set_case_analysis $pin_value $pin
        incr held
      }
    }
    puts "Test mode: $name at $value moved onto $held loads, $freed loads toward clock gate enables left free"
  }
}

proc override_value {pin} {
  set value [sta::pin_case_logic_value $pin]
  if {$value ne "0" && $value ne "1"} {
    error "release_clock_gate_overrides: [sta::get_full_name $pin] has no case value"
  }
  return $value
}

# Leaf loads behind buffers and inverters, each with the value it sees
proc override_loads {net value} {
  set loads {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_leaf] || ![$pin is_load]} {
      continue
    }
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    if {[regexp {^(BUF|HB)} $cell] && [output_pin $instance] ne ""} {
      lappend loads {*}[override_loads [[output_pin $instance] net] $value]
    } elseif {[regexp {^INV} $cell] && [output_pin $instance] ne ""} {
      lappend loads {*}[override_loads [[output_pin $instance] net] [expr {1 - $value}]]
    } else {
      lappend loads $pin $value
    }
  }
  $iterator finish
  return $loads
}

# The one output of a cell, or nothing for a cell with none or several
proc output_pin {instance} {
  set iterator [$instance pin_iterator]
  set found {}
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver]} {
      lappend found $pin
    }
  }
  $iterator finish
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

# Whether an instance's output reaches an ICG's SE pin within depth cells
# Registers and macros end the search.
proc reaches_clock_gate_enable {instance depth} {
  set output [output_pin $instance]
  if {$depth == 0 || $output eq "" || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [get_property $instance ref_name]]} {
    return 0
  }
  set iterator [[$output net] connected_pin_iterator]
  set found 0
  while {!$found && [$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_leaf] || ![$pin is_load]} {
      continue
    }
    set load [$pin instance]
    if {[string match ICG* [get_property $load ref_name]]} {
      set found [expr {[get_property $pin lib_pin_name] eq "SE"}]
    } else {
      set found [reaches_clock_gate_enable $load [expr {$depth - 1}]]
    }
  }
  $iterator finish
  return $found
}
