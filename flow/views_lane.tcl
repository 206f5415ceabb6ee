# Lane interface timing at the pins

# Read the routed design with the functional constraints
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

# Open the report
set corner $::env(VIEW_CORNER)
set period [get_property [get_clocks lane0_clk] period]
puts "Lane timing: $::env(VIEW_CORNER), lane clock period $period ps"
set failures 0
set report [open $::env(LANE_REPORT) w]
set header [format "%-6s %-6s %8s %8s %9s %9s %9s %9s %9s  %s" Corner Lane "In max" "In min" "Setup" "Hold" \
  "Pin su" "Pin hd" Window "Setup and hold endpoints"]
puts $header
puts $report $header

# Find the worst path from a lane's data pins and its input delay
# A lane without a constrained path fails, because its window would be unknown.
proc worst_lane_path {lane side} {
  set ends [find_timing_paths -from [get_ports lane${lane}_data*] -path_delay $side -group_path_count 1]
  if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} {
    return ""
  }
  with_output_to_variable text {report_checks -from [get_ports lane${lane}_data*] -path_delay $side}
  if {![regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+[v^] input external delay} $text -> delay]} {
    return ""
  }
  return [list [lindex $ends 0] $delay]
}

foreach lane {0 1 2 3} {
  set setup_path [worst_lane_path $lane max]
  set hold_path [worst_lane_path $lane min]
  if {$setup_path == "" || $hold_path == ""} {
    puts "Lane timing: FAIL lane$lane $corner: no constrained path from lane${lane}_data"
    incr failures
    continue
  }

  # Turn the slacks into the setup and hold that the pins need
  # Data launched on one lane clock edge is captured on the next, so setup at
  # the pin is the period less the latest arrival that still passes, and hold
  # is the earliest arrival that still passes.
  lassign $setup_path setup_end input_max
  lassign $hold_path hold_end input_min
  set setup_slack [expr {[$setup_end slack] * 1e12}]
  set hold_slack [expr {[$hold_end slack] * 1e12}]
  set pin_setup [expr {$period - $input_max - $setup_slack}]
  set pin_hold [expr {$input_min - $hold_slack}]
  set line [format "%-6s %-6s %8.1f %8.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s %s" $corner lane$lane $input_max $input_min \
    $setup_slack $hold_slack \
    $pin_setup $pin_hold [expr {$pin_setup + $pin_hold}] \
    [get_full_name [$setup_end pin]] [get_full_name [$hold_end pin]]]
  puts $line
  puts $report $line
  if {$setup_slack < 0 || $hold_slack < 0} {
    puts "Lane timing: FAIL lane$lane $corner: negative slack"
    incr failures
  }
}
close $report

if {$failures > 0} {
  puts "Lane timing: FAIL $corner, $failures lanes"
  exit 1
}
puts "Lane timing: $corner passed, written to $::env(LANE_REPORT)"
