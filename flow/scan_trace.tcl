# Scan tracing

# Return the clock that reaches a register's clock pin
proc register_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_property [lindex $clocks 0] name]
}

# Return the registers that drive a pin through at most a few gates
# A synchronizer's first stage sees its source register through the reset
# gate of its own D input, so the walk passes plain gates, not only buffers.
proc source_registers {iterm {depth 3}} {
  set registers {}
  set pending [list [list [$iterm getNet] $depth]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend registers $inst
      continue
    }
    if {$level == 0 || [$master isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [list [$input getNet] [expr {$level - 1}]]
      }
    }
  }
  return $registers
}

# Return true for a register that samples a register of another clock
proc first_stage {inst clock} {
  foreach source [source_registers [$inst findITerm D]] {
    if {[[$source getMaster] isBlock]} {
      continue
    }
    set other [register_clock $source]
    if {$other != "" && $other != $clock} {
      return 1
    }
  }
  return 0
}
