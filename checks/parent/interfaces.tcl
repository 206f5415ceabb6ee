# Interfaces timed at the parent

# Name, direction and ports of each interface, by mode
set interfaces(func) {
  thru_in       input  {thru_in*}
  thru_out      output {thru_out*}
  carrier_in    input  {s_carrier_tdata* s_carrier_tvalid s_carrier_tlast}
  carrier_ready output {s_carrier_tready}
  dac_out       output {m_dac_tdata* m_dac_tvalid}
  dac_ready     input  {m_dac_tready}
  sysref        input  {sysref}
  lane0         input  {lane0_data*}
  lane1         input  {lane1_data*}
  lane2         input  {lane2_data*}
  lane3         input  {lane3_data*}
  ring_in       input  {ring_rst_n ring_in_valid ring_in_data* ring_node_id*}
  ring_out      output {ring_out_valid ring_out_data*}
}
set interfaces(shift) {
  scan_in       input  {scan_in*}
  scan_out      output {scan_out*}
  shift_in      input  {core_rst_n thru_in* s_carrier_tdata* s_carrier_tvalid s_carrier_tlast m_dac_tready sysref
                        lane*_rst_n lane*_data* ring_rst_n ring_in_valid ring_in_data* ring_node_id* test_mode scan_en}
  shift_out     output {thru_out* s_carrier_tready m_dac_tdata* m_dac_tvalid ring_out_*}
}

# Lane data counts from its clock at the pin, so it has no reference register.
set pin_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}

# Keep the SoC registers' insertion beyond the block's clock pin, early and late
# Only the parent's constraints set it, so the block's stays empty.
if {![array exists soc_arrival]} {
  array set soc_arrival {}
}

# Take a block's prefix off a parent name
proc strip_prefix {name prefix} {
  if {$prefix == ""} {
    return $name
  }
  if {[string first $prefix $name] != 0} {
    error "$name does not start with $prefix"
  }
  string range $name [string length $prefix] end
}

# Find the worst path through one port: slack, clock, and the capture clock's
# arrival with its pessimism credit, in ps
proc port_path {port direction side} {
  if {$direction == "input"} {
    set ends [find_timing_paths -from $port -path_delay $side]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side]
  }
  if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
    return {}
  }
  set end [lindex $ends 0]
  set clock [get_name [expr {$direction == "input" ? [$end source_clk] : [$end target_clk]}]]
  list [expr {[$end slack] * 1e12}] $clock [expr {[$end target_clk_delay] * 1e12}] [expr {[$end crpr] * 1e12}]
}

# Write every port's setup and hold slack, each with the arrival of the clock
# at the register on the other side of the port
# An output's other register is its capture reference, taken from its own path.
# An input's is the launch reference of its clock, which equals the capture
# reference of that clock's outputs: late for setup, early for hold. An
# output's reference includes its path's clock reconvergence credit, which is
# also written on its own at the end of the line. In a parent, the prefix
# selects one block's ports and clocks and is left out of the names written,
# so that the file reads like the block's own.
proc write_slacks {file mode corner {prefix ""}} {
  set rows {}
  set references {}
  set count 0
  set constrained 0
  foreach {name direction patterns} $::interfaces($mode) {
    set ports [get_ports [lmap pattern $patterns {string cat $prefix $pattern}]]
    if {[llength $ports] == 0} {
      error "interface $name matches no port of prefix '$prefix'"
    }
    foreach port $ports {
      set row [list $mode $corner $name [strip_prefix [get_full_name $port] $prefix] $direction]
      set credits {}
      foreach side {max min} {
        set path [port_path $port $direction $side]
        if {$path == ""} {
          lappend row - - -
          lappend credits -
          continue
        }
        lassign $path slack parent_clock delay crpr
        set soc [expr {[info exists ::soc_arrival($parent_clock)] ? $::soc_arrival($parent_clock) : {0 0}}]
        set clock [strip_prefix $parent_clock $prefix]
        if {$direction == "output"} {
          set arrival [expr {$delay + [lindex $soc [expr {$side == "max" ? 0 : 1}]]}]
          set key "$clock [expr {$side == "max" ? "early" : "late"}]"
          if {[dict exists $references $key] && abs([dict get $references $key] - $arrival) > 0.01} {
            error "outputs of $clock count from more than one register"
          }
          dict set references $key $arrival
          lappend row [format %.2f $slack] $clock [format %.2f [expr {$arrival + $crpr}]]
          lappend credits [format %.2f $crpr]
        } else {
          lappend row [format %.2f $slack] $clock {}
          lappend credits 0.00
        }
      }
      lappend rows [concat $row $credits]
      incr count
      if {[lindex $row 5] != "-" && [lindex $row 8] != "-"} {
        incr constrained
      }
    }
  }

  # Fill in the launch references of the inputs
  set channel [open $file w]
  foreach row $rows {
    if {[lindex $row 4] == "input"} {
      foreach index {7 10} clock [list [lindex $row 6] [lindex $row 9]] side {late early} {
        if {$clock == "-"} {
          continue
        }
        if {$clock in $::pin_clocks} {
          lset row $index 0.00
        } elseif {[dict exists $references "$clock $side"]} {
          lset row $index [format %.2f [dict get $references "$clock $side"]]
        } else {
          close $channel
          error "no output of $clock gives the register that its inputs count from"
        }
      }
    }
    puts $channel [join $row]
  }
  close $channel
  return [list $count $constrained]
}

# Read a file of port slacks: port, then interface, direction, setup and hold
# each as slack, clock and reference, and the setup and hold credits
proc read_slacks {file} {
  set slacks {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {$line == ""} {
      continue
    }
    if {[llength $line] != 13} {
      close $channel
      error "$file: cannot parse line: $line"
    }
    dict set slacks [lindex $line 3] [lreplace $line 3 3]
  }
  close $channel
  return $slacks
}

# Find the worst setup and hold slack of each interface, a dash where none is constrained
proc interface_worst {slacks} {
  set worst {}
  dict for {port entry} $slacks {
    lassign $entry mode corner name direction setup - - hold
    if {![dict exists $worst $name]} {
      dict set worst $name {- -}
    }
    set pair [dict get $worst $name]
    foreach index {0 1} value [list $setup $hold] {
      set old [lindex $pair $index]
      if {$value != "-" && ($old == "-" || $value < $old)} {
        lset pair $index $value
      }
    }
    dict set worst $name $pair
  }
  return $worst
}
