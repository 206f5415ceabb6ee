# Clock skew and insertion report

source [file join [file dirname [info script]] scenes.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_modes
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set failures {}

# Load the parasitics
# A routed design is timed on its extracted wires, and a placed one on
# estimates, which the report then names.
if {$::env(CLOCK_SPEF) != ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "Clock report: parasitics $parasitics"

# Find the clock pins of a domain: registers and macros
proc domain_pins {clock} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet [$inst getName]/*] {
      if {[get_property $pin direction] == "input" && [get_property $pin is_clock]
          && [lsearch -exact [get_property $pin clocks] $clock] >= 0} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

# Measure the rising-edge latency at each pin, early and late
file mkdir $::env(REPORT_DIR)
set file [open [file join $::env(REPORT_DIR) clock_report.txt] w]
puts $file "Parasitics: $parasitics"
set header [format "%-10s %-6s %6s %9s %9s %9s %9s  %s" Clock Corner Pins "Late max" "Late min" Skew "Early min" Result]
puts $header
puts $file $header
foreach {mode clock} {func core_clk func lane0_clk func lane1_clk func lane2_clk func lane3_clk
                      func ring_clk shift test_clk} {
  set_mode $mode
  if {[llength [get_clocks -quiet $clock]] == 0} {
    lappend failures "$clock: no such clock in mode $mode"
    continue
  }
  set pins [domain_pins $clock]
  foreach corner {ss ff} {
    set scene ${mode}_$corner
    set late_max ""
    set late_min ""
    set early_min ""
    set missing 0
    foreach pin $pins {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        incr missing
        continue
      }
      if {$late_max == "" || $late > $late_max} {
        set late_max $late
        set latest [get_full_name $pin]
      }
      if {$late_min == "" || $late < $late_min} {
        set late_min $late
        set earliest [get_full_name $pin]
      }
      if {$early_min == "" || $early < $early_min} {
        set early_min $early
      }
    }

    # Hold the figures to the limits
    set result PASS
    if {[llength $pins] == 0 || $late_max == ""} {
      set result FAIL
      lappend failures "$clock $corner: no clock pin has an arrival"
      set line [format "%-10s %-6s %6d %9s %9s %9s %9s  %s" $clock $corner [llength $pins] - - - - $result]
    } else {
      set skew [expr {$late_max - $late_min}]
      if {$missing > 0} {
        set result FAIL
        lappend failures "$clock $corner: $missing clock pins have no arrival"
      }
      if {$late_max > $insertion_limit} {
        set result FAIL
        lappend failures [format "%s %s: insertion %.1f ps over %s ps at %s" $clock $corner $late_max $insertion_limit $latest]
      }
      if {$skew > $skew_limit} {
        set result FAIL
        lappend failures [format "%s %s: skew %.1f ps over %s ps, from %s to %s" $clock $corner $skew $skew_limit $earliest $latest]
      }
      set line [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f  %s" $clock $corner [llength $pins] \
        $late_max $late_min $skew $early_min $result]
    }
    puts $line
    puts $file $line
    if {$late_max != ""} {
      puts $file "    latest   $latest"
      puts $file "    earliest $earliest"
    }
  }
}

foreach failure $failures {
  puts "Clock report: FAIL $failure"
  puts $file "FAIL $failure"
}
close $file
if {[llength $failures] > 0} {
  error "Clock report: [llength $failures] figures over their limits or missing"
}
puts "Clock report: every domain within $skew_limit ps of skew and $insertion_limit ps of insertion"
