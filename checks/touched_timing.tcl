# Timing of the nets that a metal-only change routed

set corner $::env(TOUCHED_CORNER)
set minimum $::env(TOUCHED_MIN_SLACK)
foreach file [list $::env(TOUCHED_DB) $::env(TOUCHED_SPEF) $::env(TOUCHED_NETS) $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
  if {![file isfile $file]} {
    puts "CHECK FAIL touched: no file $file"
    exit 1
  }
}

# Read one corner and both modes
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(TOUCHED_DB)
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene func -mode func -liberty $::env(LIB_FILES)
define_scene shift -mode shift -liberty $::env(LIB_FILES)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_spef $::env(TOUCHED_SPEF)

# Read the net list
set handle [open $::env(TOUCHED_NETS)]
set names [lsearch -all -inline -not -exact [split [read $handle] \n] {}]
close $handle
if {[llength $names] == 0} {
  puts "CHECK FAIL touched: $::env(TOUCHED_NETS) lists no net"
  exit 1
}
puts "Touched: $corner, [llength $names] nets from $::env(TOUCHED_NETS), slack of at least $minimum ps"

# Return the worst slack of the paths through a net, or "" if none
proc worst_through {net delay scene} {
  set worst ""
  foreach path [find_timing_paths -through $net -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Return the worst slack of one kind of limit check on a net
proc worst_limit {name kind scene} {
  set file_name $::env(TOUCHED_REPORT).limits
  report_check_types -$kind -net $name -scenes $scene -digits 2 > $file_name
  set handle [open $file_name]
  set text [read $handle]
  close $handle
  file delete $file_name
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst == "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Time every path through each net in both modes
# A net that only a tie cell drives carries no path and is listed as such.
set failures {}
set worst_setup ""
set worst_hold ""
set rows {}
foreach name $names {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    lappend failures "$name is not in the design"
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    lappend rows [format "%-28s %-6s %10s %10s %10s %10s" $name - tie tie - -]
    continue
  }
  foreach scene {func shift} {
    set setup [worst_through $net max $scene]
    set hold [worst_through $net min $scene]
    set slew [worst_limit $name max_slew $scene]
    set load [worst_limit $name max_capacitance $scene]
    foreach {kind value} [list setup $setup hold $hold slew $slew capacitance $load] {
      if {$value == ""} {
        lappend failures "$name has no $kind check in $scene"
      } elseif {$value < $minimum} {
        lappend failures [format "%s %s slack %.1f ps in %s, under %s" $name $kind $value $scene $minimum]
      }
    }
    if {$setup != "" && ($worst_setup == "" || $setup < [lindex $worst_setup 0])} {
      set worst_setup [list $setup $name $scene]
    }
    if {$hold != "" && ($worst_hold == "" || $hold < [lindex $worst_hold 0])} {
      set worst_hold [list $hold $name $scene]
    }
    lappend rows [format "%-28s %-6s %10s %10s %10s %10s" $name $scene \
      {*}[lmap value [list $setup $hold $slew $load] {expr {$value == "" ? "none" : [format %.1f $value]}}]]
  }
}

# Write the table
set handle [open $::env(TOUCHED_REPORT) w]
puts $handle [format "%-28s %-6s %10s %10s %10s %10s" net mode setup_ps hold_ps slew_ps cap_fF]
puts $handle [join $rows \n]
close $handle
foreach row $rows {
  puts "Touched: $corner $row"
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "Touched: $corner $failure"
  }
  puts "CHECK FAIL touched: $corner, [llength $failures] misses (first: [lindex $failures 0])"
  exit 1
}
puts [format "Touched: %s passed, %d nets, worst setup %.1f ps (%s, %s), worst hold %.1f ps (%s, %s)" $corner \
  [llength $names] {*}$worst_setup {*}$worst_hold]
