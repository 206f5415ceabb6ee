# Closure report

# Read one corner's libraries
# With both corners loaded, the fast corner would take the slow clock-to-output.
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner $::env(CLOSURE_CORNER)
set failures {}

# Find the hold buffers
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp $::env(HOLD_BUFFER_PATTERN) [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
set hold_buffers [lsort -dictionary $hold_buffers]
puts "Closure report: [llength $hold_buffers] hold buffers in $::env(INPUT_DB)"
if {[llength $hold_buffers] == 0} {
  error "Closure report: no instance matches $::env(HOLD_BUFFER_PATTERN)"
}

# List them only, for a stage database
if {[info exists ::env(CLOSURE_NAMES)] && $::env(CLOSURE_NAMES) != ""} {
  set file [open $::env(CLOSURE_NAMES) w]
  puts $file [join $hold_buffers \n]
  close $file
  puts "Closure report: names written to $::env(CLOSURE_NAMES)"
  exit 0
}

# Read both modes at this corner on the built trees
set ::clock_tree_built 1
read_sdc -mode func $::env(PNR_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene func_$corner -mode func -liberty $::env(LIB_FILES)
define_scene shift_$corner -mode shift -liberty $::env(LIB_FILES)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set scenes [list func_$corner shift_$corner]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set report [open $::env(CLOSURE_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "Closure report, corner $corner, $::env(INPUT_DB), $::env(CLOSURE_SPEF)"

# Collect the registers and macros
set sinks [all_registers -cells]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sinks [get_cells [$inst getName]]
  }
}
set sinks [lsort -unique $sinks]

# Kind of a path's start or end pin: port, macro, scan or data
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
    return macro
  }
  if {[get_property $pin name] == "SI"} {
    return scan
  }
  return data
}

# Collect the hold endpoints: data pins of registers and macros, and outputs
set endpoints {}
set kinds {}
foreach inst $sinks {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] == "input" && ![get_property $pin is_clock]} {
      lappend endpoints $pin
      dict set kinds [get_full_name $pin] [pin_kind $pin]
    }
  }
}
foreach port [all_outputs] {
  lappend endpoints $port
  dict set kinds [get_full_name $port] port
}

# Read the hold slack of every endpoint, worst of both modes
proc hold_slacks {endpoints} {
  set slacks {}
  foreach pin $endpoints {
    set slack [get_property $pin slack_min]
    if {$slack < 1e6} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

# Time the design as the clock repair stage estimates it
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set placement_slacks [hold_slacks $endpoints]
puts "Closure report: hold read on placement estimates"

# Time it as the global route stage estimates it
estimate_parasitics -global_routing
set global_slacks [hold_slacks $endpoints]
puts "Closure report: hold read on global route estimates"

# Time it on the extracted wires
read_spef $::env(CLOSURE_SPEF)
set extracted_slacks [hold_slacks $endpoints]
puts "Closure report: hold read on extracted wires"
if {[dict size $extracted_slacks] == 0} {
  error "Closure report: no endpoint has a hold check"
}

# Scene slacks
say ""
say "Slack on extracted wires (ps)"
say [format "  %-10s %10s %10s %10s %10s" Scene "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach scene $scenes {
  say [format "  %-10s %10.1f %10.1f %10.1f %10.1f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

# Count the endpoints by hold slack on each kind of wires
say ""
say "Endpoints by hold slack"
say [format "  %-12s %10s %10s %10s" Slack Placement Global Extracted]
foreach bound {0 2 5 10 15 20 30} {
  set row {}
  foreach slacks [list $placement_slacks $global_slacks $extracted_slacks] {
    set count 0
    dict for {name slack} $slacks {
      if {$slack < $bound} {
        incr count
      }
    }
    lappend row $count
  }
  say [format "  under %3d ps %10d %10d %10d" $bound {*}$row]
}

# Compare each estimate with extraction at the endpoints that it puts near the margin
# A positive gap is slack that the estimate promised and the wires did not give,
# which a hold margin must cover.
set window $::env(CLOSURE_HOLD_WINDOW)
say ""
say "Hold slack gap, estimate less extracted, at endpoints under $window ps on the estimate (ps)"
say [format "  %-10s %-6s %6s %8s %8s %8s %8s %8s %8s %8s" Estimate Kind Ends Mean P50 P90 P99 Max "Over 5" "Over 10"]
foreach {label estimate} [list placement $placement_slacks global $global_slacks] {
  foreach kind {all data scan macro port} {
    set gaps {}
    dict for {name slack} $estimate {
      if {$slack >= $window || ($kind != "all" && [dict get $kinds $name] != $kind)} {
        continue
      }
      if {![dict exists $extracted_slacks $name]} {
        lappend failures "$name has hold slack on $label estimates and none on extracted wires"
        continue
      }
      lappend gaps [expr {$slack - [dict get $extracted_slacks $name]}]
    }
    if {[llength $gaps] == 0} {
      say [format "  %-10s %-6s %6d %8s %8s %8s %8s %8s %8s %8s" $label $kind 0 - - - - - - -]
      continue
    }
    set gaps [lsort -real $gaps]
    set count [llength $gaps]
    set over_5 0
    set over_10 0
    foreach gap $gaps {
      if {$gap > 5} {
        incr over_5
      }
      if {$gap > 10} {
        incr over_10
      }
    }
    say [format "  %-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8d %8d" $label $kind $count \
      [expr {[tcl::mathop::+ {*}$gaps] / $count}] [lindex $gaps [expr {$count / 2}]] \
      [lindex $gaps [expr {int($count * 0.9)}]] [lindex $gaps [expr {int($count * 0.99)}]] \
      [lindex $gaps end] $over_5 $over_10]
  }
}

# List the largest gaps of the global route estimate
# The hold margin at global route must cover these where the estimate sits
# near the margin.
say ""
say "Largest hold slack gaps on global route estimates, endpoints under $window ps (ps)"
say [format "  %8s %8s %9s  %-6s %s" Gap Global Extracted Kind Endpoint]
set gap_rows {}
dict for {name slack} $global_slacks {
  if {$slack < $window && [dict exists $extracted_slacks $name]} {
    set extracted [dict get $extracted_slacks $name]
    lappend gap_rows [list [expr {$slack - $extracted}] $slack $extracted $name]
  }
}
foreach row [lrange [lsort -real -decreasing -index 0 $gap_rows] 0 9] {
  lassign $row gap slack extracted name
  say [format "  %8.1f %8.1f %9.1f  %-6s %s" $gap $slack $extracted [dict get $kinds $name] $name]
}

# Return the worst hold path through a pin over both modes
proc worst_hold_path {pin} {
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay min -group_path_count 1] {
    if {$worst == "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Return the early arrival of a clock's rising edge at the clock pin of a pin's instance
proc clock_arrival {pin clock scene} {
  foreach other [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $other direction] == "input" && [get_property $other is_clock]} {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $other]
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
        return $early
      }
    }
  }
  return ""
}

# Return the clock leaf of the instance of a pin, and its location
proc register_place {pin} {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  set leaf -
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [[$iterm getMTerm] getSigType] == "CLOCK" && [$net getFirstOutput] != "NULL"} {
      set leaf [[[$net getFirstOutput] getInst] getName]
    }
  }
  lassign [$inst getLocation] x y
  return [list $leaf $x $y]
}

# Group a pin name by port bus or by unit, with indices taken out
proc group_key {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {\[[0-9]+\]$} $name {} name
    return $name
  }
  regsub {\.[^.]*$} [file dirname $name] {} unit
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  return $unit
}

# Sort each hold buffer by the worst hold path through it
# The class follows the path's ends: scan hops end on SI and start at a
# register, port classes start or end at a port, and the rest end on a macro
# input or a register's data pin.
set stage_names {}
if {[info exists ::env(CLOSURE_STAGE_NAMES)] && $::env(CLOSURE_STAGE_NAMES) != ""} {
  set file [open $::env(CLOSURE_STAGE_NAMES)]
  foreach name [split [string trim [read $file]] \n] {
    dict set stage_names $name 1
  }
  close $file
}
set classes {scan_hop scan_port thru_in thru_out port_in port_out macro_in register_pair unconstrained}
foreach class $classes {
  set class_buffers($class) 0
  set class_repair($class) 0
  set class_ends($class) {}
  set class_slacks($class) {}
  set class_skews($class) {}
  set class_shift($class) 0
  set class_split($class) 0
  set class_distances($class) {}
  set class_keys($class) {}
}
set done 0
foreach name $hold_buffers {
  incr done
  if {$done % 1000 == 0} {
    puts "Closure report: $done of [llength $hold_buffers] hold buffers sorted"
  }
  set path [worst_hold_path [get_pins $name/Y]]
  if {$path == "" || [$path is_unconstrained]} {
    set class unconstrained
  } else {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set start_port [get_property $start_pin is_port]
    set end_kind [pin_kind $end_pin]
    if {[regexp {^scan_(in|out)} $start] || [regexp {^scan_(in|out)} $end]} {
      set class scan_port
    } elseif {[string match thru_in* $start]} {
      set class thru_in
    } elseif {[string match thru_out* $end]} {
      set class thru_out
    } elseif {$start_port} {
      set class port_in
    } elseif {$end_kind == "port"} {
      set class port_out
    } elseif {$end_kind == "macro"} {
      set class macro_in
    } elseif {$end_kind == "scan"} {
      set class scan_hop
    } else {
      set class register_pair
    }
  }
  incr class_buffers($class)
  if {[dict exists $stage_names $name]} {
    incr class_repair($class)
  }
  if {$class == "unconstrained"} {
    continue
  }
  lappend class_ends($class) $end
  lappend class_slacks($class) [get_property $path slack]
  set clock [get_property [get_property $path endpoint_clock] name]
  set scene [expr {$clock == "test_clk" ? "shift_$corner" : "func_$corner"}]
  if {$clock == "test_clk"} {
    incr class_shift($class)
  }
  if {$start_port} {
    dict incr class_keys($class) [group_key $start_pin]
  } elseif {$end_kind == "port"} {
    dict incr class_keys($class) [group_key $end_pin]
  } else {
    dict incr class_keys($class) "[group_key $start_pin] -> [group_key $end_pin]"
  }

  # Measure skew and distance between launch and capture
  # Skew is the capture clock's early arrival less the launch clock's, after
  # the common part of the tree is credited back.
  if {!$start_port && $end_kind != "port"} {
    set launch [clock_arrival $start_pin [get_property [get_property $path startpoint_clock] name] $scene]
    if {$launch != ""} {
      lappend class_skews($class) [expr {([$path target_clk_arrival] + [$path crpr]) * 1e12 - $launch}]
    }
    lassign [register_place $start_pin] from_leaf from_x from_y
    lassign [register_place $end_pin] to_leaf to_x to_y
    if {$from_leaf != $to_leaf} {
      incr class_split($class)
    }
    lappend class_distances($class) [expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / double($dbu)}]
  }
}

# Return the mean of a list, or a dash
proc mean {values} {
  if {[llength $values] == 0} {
    return -
  }
  return [format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

# Hold buffer table
say ""
say "Hold buffers by class, worst hold path through each buffer at $corner (ps, um)"
say [format "  %-14s %7s %7s %7s %6s %6s %9s %9s %9s %11s %9s" Class Buffers Repair Route Ends Shift \
  "Min slack" "Mean slk" "Mean skew" "Leaf split" "Mean dist"]
set total 0
foreach class $classes {
  set count $class_buffers($class)
  incr total $count
  set minimum -
  if {[llength $class_slacks($class)] > 0} {
    set minimum [format %.1f [tcl::mathfunc::min {*}$class_slacks($class)]]
  }
  set split -
  if {[llength $class_distances($class)] > 0} {
    set split [format "%d/%d" $class_split($class) [llength $class_distances($class)]]
  }
  set repair -
  set route -
  if {[dict size $stage_names] > 0} {
    set repair $class_repair($class)
    set route [expr {$count - $class_repair($class)}]
  }
  say [format "  %-14s %7d %7s %7s %6d %6d %9s %9s %9s %11s %9s" $class $count $repair $route \
    [llength [lsort -unique $class_ends($class)]] $class_shift($class) $minimum [mean $class_slacks($class)] \
    [mean $class_skews($class)] $split [mean $class_distances($class)]]
}
say [format "  %-14s %7d" total $total]
if {$total != [llength $hold_buffers]} {
  lappend failures "$total hold buffers sorted of [llength $hold_buffers]"
}

# Largest groups of each class
say ""
say "Hold buffers by port bus or unit pair, largest six of each class"
foreach class $classes {
  set keys [lsort -integer -decreasing -stride 2 -index 1 $class_keys($class)]
  foreach {key count} [lrange $keys 0 11] {
    say [format "  %-14s %6d  %s" $class $count $key]
  }
}

# Sort every scan hop by its clock leaves
# A hop whose two flops hang on different leaves carries their skew.
set hops 0
set split_hops 0
set buffered_hops 0
set buffered_split 0
foreach inst $sinks {
  set si [get_pins -quiet -of_objects $inst -filter "name == SI"]
  if {$si == ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $si]
  set net [$iterm getNet]
  set buffers 0
  set source ""
  while {$net != "NULL" && [$net getFirstOutput] != "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![get_property [get_cells [$driver getName]] is_buffer]} {
      set source $driver
      break
    }
    incr buffers
    set net [[$driver getFirstInput] getNet]
  }
  if {$source == "" || ![[$source getMaster] isSequential]} {
    continue
  }
  incr hops
  lassign [register_place $si] to_leaf
  set from_leaf [lindex [register_place [get_pins -of_objects [get_cells [$source getName]] -filter "name == QN"]] 0]
  set split [expr {$from_leaf != $to_leaf}]
  incr split_hops $split
  if {$buffers > 0} {
    incr buffered_hops
    incr buffered_split $split
  }
}
say ""
say "Scan hops between registers: $hops, $split_hops across clock leaves"
say "  with hold buffers: $buffered_hops, $buffered_split of them across clock leaves"
if {$hops == 0} {
  lappend failures "no scan hop found"
}

# Return the ten worst setup path ends of a query, worst first
proc worst_setup {scene arguments {filter ""}} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000 \
                  -endpoint_path_count 1 -sort_by_slack {*}$arguments] {
    if {[$path is_unconstrained]} {
      continue
    }
    if {$filter == "path_delay" && ![$path is_path_delay]} {
      continue
    }
    lappend ends [list [get_property $path slack] $path]
  }
  return [lrange [lsort -real -index 0 $ends] 0 9]
}

# Split a setup path into its start, cells and wires, and name what limits it
# The start is the arrival at the first pin: clock and clock-to-output of a
# register or macro, or the input delay of a port.
proc path_parts {path} {
  set points [get_property $path points]
  set first [lindex $points 0]
  set start_pin [get_property $first pin]
  set start [get_property $first arrival]
  set previous $start
  set cells 0.0
  set wires 0.0
  set depth 0
  foreach point [lrange $points 1 end] {
    set arrival [get_property $point arrival]
    if {[get_property [get_property $point pin] direction] == "input"} {
      set wires [expr {$wires + $arrival - $previous}]
    } else {
      set cells [expr {$cells + $arrival - $previous}]
      incr depth
    }
    set previous $arrival
  }
  set end_kind [pin_kind [get_property $path endpoint]]
  if {[get_property $start_pin is_port]} {
    set limit "input budget"
  } elseif {$end_kind == "port"} {
    set limit "output budget"
  } elseif {[pin_kind $start_pin] == "macro"} {
    set limit "macro access"
  } elseif {$end_kind == "macro"} {
    set limit "macro setup"
  } elseif {$wires > 0.3 * ($cells + $wires)} {
    set limit "wire"
  } else {
    set limit "logic depth"
  }
  return [list $depth $start $cells $wires $limit]
}

# Return the data pins of the registers and macros whose name matches a pattern
proc pins_matching {pattern} {
  set pins {}
  foreach inst $::sinks {
    if {![regexp $pattern [get_full_name $inst]]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] == "input" && ![get_property $pin is_clock]
          && [get_property $pin name] ni {SE SI}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Worst setup paths of each group
set groups [list \
  carrier_mac [list -to [pins_matching {u_carrier_path\.u_channel_filter\..*u_multiply_accumulate\.}]] {} \
  window_multiplier [list -to [pins_matching {^(?:u_duc\.)?u_welch\.u_window_multiplier\.}]] {} \
  fft_twiddle [list -to [pins_matching {^(?:u_duc\.)?u_welch\.u_fft\.u_twiddle[0-9]}]] {} \
  accumulator [list -to [pins_matching \
    {^(?:u_duc\.)?u_welch\.(u_acc_bank[01]\.|u_power_accumulator\.(memory_word_q|write_low_q|write_high_q))}]] {} \
  input_ports [list -from [all_inputs -no_clocks]] {} \
  output_ports [list -to [all_outputs]] {} \
  crossings [list -to [pins_matching {_sync\.stage_q}]] path_delay \
  all {} {}]
set setup_scene func_$corner
say ""
say "Worst setup paths by group, $setup_scene (ps)"
say [format "  %-17s %7s %5s %6s %6s %6s %7s  %-14s %s" Group Slack Depth Start Cells Wires Capture Limit "Start -> end"]
foreach {group arguments filter} $groups {
  set ends [worst_setup $setup_scene $arguments $filter]
  if {[llength $ends] == 0} {
    lappend failures "setup group $group has no constrained path"
    say [format "  %-17s %7s" $group none]
    continue
  }
  foreach item $ends {
    lassign $item slack path
    lassign [path_parts $path] depth start cells wires limit
    if {$filter == "path_delay"} {
      set limit "max delay"
    }
    say [format "  %-17s %7.1f %5d %6.1f %6.1f %6.1f %7.1f  %-14s %s -> %s" $group $slack $depth $start \
      $cells $wires [expr {[$path target_clk_delay] * 1e12}] $limit \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Slew, capacitance and fanout
# A kind with no limit in the libraries or constraints prints no row, which
# the report says rather than counting it as clean.
say ""
say "Electrical checks on extracted wires, both modes at $corner"
foreach {label kind count} {slew -max_slew max_slew_violation_count
                            capacitance -max_capacitance max_capacitance_violation_count
                            fanout -max_fanout max_fanout_violation_count} {
  with_output_to_variable text [list report_check_types $kind]
  if {![regexp -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $text -> pin limit value]} {
    say [format "  %-12s no limit set" $label]
    continue
  }
  say [format "  %-12s %d violations, worst %s at %s (limit %s)" $label [sta::$count] $value $pin $limit]
}

# Router violations
source [file join [file dirname [info script]] summary.tcl]
if {![file exists $::env(CLOSURE_DRC_REPORT)]} {
  lappend failures "no router report $::env(CLOSURE_DRC_REPORT)"
} else {
  say [format "  %-12s %d violations in %s" router [router_violations $::env(CLOSURE_DRC_REPORT)] \
    $::env(CLOSURE_DRC_REPORT)]
}

foreach failure $failures {
  say "FAIL $failure"
}
close $report
if {[llength $failures] > 0} {
  error "Closure report: [llength $failures] parts could not be read"
}
puts "Closure report: written to $::env(CLOSURE_REPORT)"
