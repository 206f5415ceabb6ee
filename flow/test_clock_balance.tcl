# Test clock branch balance

# Measure the clock pins below a net, through buffers and clock gates
proc clock_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc test_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene shift_ss -digits 3 [get_pins $pin_name]]
  if {![regexp {\(test_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "Clock balance: no test clock arrival at $pin_name"
  }
  return $late
}

proc arrival_range {pins} {
  set latest ""
  set earliest ""
  foreach pin $pins {
    set arrival [test_arrival $pin]
    if {$latest == "" || $arrival > $latest} {
      set latest $arrival
    }
    if {$earliest == "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return [list $earliest $latest]
}

# Find the muxes on the test clock tree and the tree nets above each
proc test_tree {} {
  set root_net [[$::block findBTerm $::env(TEST_CLOCK_PORT)] getNet]
  set muxes {}
  set stack [list [list $root_net {}]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack 0] net above
    set stack [lrange $stack 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend stack [list [[$inst findITerm Y] getNet] [concat $above [list [$inst findITerm Y]]]]
      } else {
        lappend muxes [list $iterm $above]
      }
    }
  }
  return $muxes
}

proc report_balance {label muxes} {
  set all_earliest ""
  set all_latest ""
  foreach item $muxes {
    lassign $item iterm above
    set inst [$iterm getInst]
    lassign [arrival_range [clock_sinks [[$inst findITerm Y] getNet]]] earliest latest
    puts [format "Clock balance: %-7s %-36s mux %6.1f  sinks %6.1f to %6.1f ps" $label [$inst getName] \
      [test_arrival "[$inst getName]/[[$iterm getMTerm] getName]"] $earliest $latest]
    if {$all_earliest == "" || $earliest < $all_earliest} {
      set all_earliest $earliest
    }
    if {$all_latest == "" || $latest > $all_latest} {
      set all_latest $latest
    }
  }
  puts [format "Clock balance: %-7s test_clk at SS %.1f ps insertion, %.1f ps skew (estimated wires)" $label \
    $all_latest [expr {$all_latest - $all_earliest}]]
}

# Measure the branches before the change
# The tree builder delays test_clk into the lane and ring muxes so that their
# short trees end with the core's, but its balance moved by 20 ps and more
# between netlists one gate apart (lane 3 then ended 22 ps after the latest
# core register, and skew in shift mode reached 86 ps after routing).
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set_mode shift
set test_muxes [test_tree]
report_balance before $test_muxes

# Keep the core mux on the root buffer
set core_item ""
foreach item $test_muxes {
  if {[[lindex $item 0] getInst] == $core_mux} {
    set core_item $item
  }
}
if {$core_item == "" || [llength [lindex $core_item 1]] != 1} {
  error "Clock balance: the core mux's test input is not on the test clock's root buffer"
}
set core_net [[$core_mux findITerm Y] getNet]
lassign [arrival_range [clock_sinks $core_net]] core_earliest core_latest
set core_middle [expr {($core_earliest + $core_latest) / 2.0}]

# Move each other mux to the tree net that centres its domain on the core's
# A domain's arrivals below its mux stay as they are, so the mux's test input
# is wanted at the core's middle less the middle of the domain's own tree.
# The candidates are the nets above the mux, which already run its way.
set moved 0
foreach item $test_muxes {
  lassign $item iterm above
  set inst [$iterm getInst]
  if {$inst == $core_mux} {
    continue
  }
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set mux_arrival [test_arrival $pin_name]
  lassign [arrival_range [clock_sinks [[$inst findITerm Y] getNet]]] earliest latest
  set wanted [expr {$core_middle - (($earliest + $latest) / 2.0 - $mux_arrival)}]
  set best ""
  set best_miss 0
  foreach output $above {
    set output_arrival [test_arrival "[[$output getInst] getName]/Y"]
    set miss [expr {abs($output_arrival - $wanted)}]
    if {$best == "" || $miss < $best_miss} {
      set best $output
      set best_miss $miss
    }
  }
  set old_net [$iterm getNet]
  set new_net [$best getNet]
  if {$new_net == $old_net} {
    continue
  }
  $iterm disconnect
  $iterm connect $new_net
  incr moved
  puts [format "Clock balance: %s moved from %s to %s, wanted %.1f ps at the mux" [$inst getName] \
    [$old_net getName] [$new_net getName] $wanted]
}

# Remove the tree buffers left without loads
proc test_buffers {} {
  set buffers {}
  set nets [list [[$::block findBTerm $::env(TEST_CLOCK_PORT)] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

set removed 0
set pruning 1
while {$pruning} {
  set pruning 0
  foreach buffer [test_buffers] {
    set net [[$buffer findITerm Y] getNet]
    if {$net != "NULL" && [llength [$net getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $buffer
    if {$net != "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set pruning 1
  }
}
puts "Clock balance: $moved mux test inputs moved, $removed test clock buffers removed"

estimate_parasitics -placement
report_balance after [test_tree]
set_mode func
