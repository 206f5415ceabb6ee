# Hand-off view check

set failures 0
proc fail {message} {
  puts "Views: FAIL $message"
  incr ::failures
}

# Read the abstract
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master == "NULL"} {
  puts "CHECK FAIL views: no macro $::env(DESIGN_NAME) in $::env(VIEW_LEF)"
  exit 1
}

# List the abstract's pins and its supply layers
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
  set type [$term getSigType]
  if {$type == "SIGNAL" || $type == "CLOCK"} {
    lappend lef_pins [$term getName]
    continue
  }
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {$layers != $::env(SUPPLY_LAYER)} {
    fail "supply pin [$term getName] on $layers, not $::env(SUPPLY_LAYER)"
  }
  lappend supplies "[$term getName] ($type, [llength [$term getMPins]] ports)"
}
set lef_pins [lsort $lef_pins]
puts [format "Views: %s abstract %.2f x %.2f um, class %s, %d signal pins, supplies %s" \
  [file tail $::env(VIEW_LEF)] [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}] [$master getType] [llength $lef_pins] [join $supplies ", "]]
if {[llength $supplies] != 2} {
  fail "abstract has [llength $supplies] supply pins, not VDD and VSS"
}
if {[$master getType] != "BLOCK"} {
  fail "abstract class [$master getType], not BLOCK"
}

# Count a cell's arcs by role, and note the data pins that a check relates to each clock pin
proc cell_arcs {cell} {
  set roles {}
  set checked {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    dict incr roles $role
    if {$role == "setup" || $role == "hold"} {
      dict lappend checked "[[$arc_set to] name] $role" [[$arc_set from] name]
    }
  }
  return [list $roles $checked]
}

# Hold every view to the abstract's pins and the arcs that its mode needs
proc check_view {file mode} {
  if {[catch {read_liberty $file} message]} {
    fail "[file tail $file] does not read: $message"
    return
  }
  set cells {}
  foreach cell [get_lib_cells -quiet */$::env(DESIGN_NAME)] {
    if {[$cell filename] == $file} {
      lappend cells $cell
    }
  }
  if {[llength $cells] != 1} {
    fail "[file tail $file] has no cell $::env(DESIGN_NAME)"
    return
  }
  set cell [lindex $cells 0]
  set lib_pins {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_pwr_gnd]} {
      lappend lib_pins [get_name $port]
    }
  }
  set lib_pins [lsort $lib_pins]
  set missing {}
  foreach pin $::lef_pins {
    if {$pin ni $lib_pins} {
      lappend missing $pin
    }
  }
  set extra {}
  foreach pin $lib_pins {
    if {$pin ni $::lef_pins} {
      lappend extra $pin
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fail "[file tail $file] pins differ from the abstract: missing {[lrange $missing 0 4]}, extra {[lrange $extra 0 4]}"
  }
  lassign [cell_arcs $cell] roles checked

  # Require setup and hold on every pin of the mode's capture interface
  if {$mode == "func"} {
    set groups {0 lane0_clk 1 lane1_clk 2 lane2_clk 3 lane3_clk}
  } else {
    set groups {all test_clk}
  }
  foreach {group clock} $groups {
    set pins [expr {$mode == "func" ? [lsearch -all -inline $::lef_pins "lane${group}_data*"] \
                                    : [lsearch -all -inline $::lef_pins "scan_in*"]}]
    if {[llength $pins] == 0} {
      fail "[file tail $file] has no pins for $clock"
    }
    foreach pin $pins {
      foreach role {setup hold} {
        if {![dict exists $checked "$pin $role"] || $clock ni [dict get $checked "$pin $role"]} {
          fail "[file tail $file]: $pin has no $role arc to $clock"
        }
      }
    }
  }
  set counts [lmap role {setup hold {Reg Clk to Q} {max clock tree path}} {
    expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}
  }]
  puts [format "Views: %-28s %-5s %4d pins, %4d setup, %4d hold, %4d clock-to-output, %d clock tree arcs" \
    [file tail $file] $mode [llength $lib_pins] {*}$counts]
  if {[lindex $counts 3] == 0} {
    fail "[file tail $file] has no clock tree arcs"
  }
}

foreach file $::env(FUNC_LIBS) {
  check_view $file func
}
foreach file $::env(SHIFT_LIBS) {
  check_view $file shift
}

if {$failures > 0} {
  puts "CHECK FAIL views: $failures faults"
  exit 1
}
puts "Views: [expr {[llength $::env(FUNC_LIBS)] + [llength $::env(SHIFT_LIBS)]}] timing views and the abstract passed"
