# Parent-level timing of one block of each kind

set mode $::env(PARENT_MODE)
set corner $::env(PARENT_CORNER)
set faults {}
proc fault {kind message} {
  puts "Parent: FAIL $::mode $::corner: $message"
  dict lappend ::faults $kind $message
}

# End with one line that counts the faults of each kind and names the first
proc finish {} {
  if {[dict size $::faults] > 0} {
    set kinds [lmap {kind messages} $::faults {format "%s %d (first: %s)" $kind [llength $messages] [lindex $messages 0]}]
    puts "CHECK FAIL parent: $::mode $::corner, [join $kinds {; }]"
    exit 1
  }
  puts "Parent: $::mode $::corner passed"
}

# Blocks of the parent: port prefix, instance and master
# Each block's files come from variables named by its prefix, for example
# C2_LEF, C2_LIB, C2_NETLIST, C2_BLOCK_SLACKS and C2_PARENT_SLACKS.
set blocks {
  c1 u_c1 batis_duc
  c2 u_c2 batis_duc_2c
  c3 u_c3 batis_duc_3c
}
set prefixes {}
foreach {prefix instance master} $blocks {
  dict set prefixes $instance $prefix
}
proc block_file {prefix kind} {
  set variable "[string toupper $prefix]_$kind"
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
  return $::env($variable)
}

# Check the names that each block's files define before any is read
# The router reads a second master of one name with no more than a warning: it
# keeps the first abstract, and takes the pins of the first timing view with
# the delays of the last. The parent would then time one block from
# another block's view, so both cases are failed here by name.
set name_patterns {
  abstract LEF {^MACRO\s+(\S+)}
  "timing view" LIB {^\s*cell\s*\(\s*"?([^")[:space:]]+)"?\s*\)}
  netlist NETLIST {^module\s+([^\s(]+)}
}
set defined {}
foreach {prefix instance master} $blocks {
  foreach {kind variable pattern} $name_patterns {
    set file [block_file $prefix $variable]
    if {![file readable $file]} {
      fault "missing views" "$instance has no $kind: $file cannot be read"
      continue
    }
    set channel [open $file]
    set names [lmap {match name} [regexp -all -inline -line $pattern [read $channel]] {set name}]
    close $channel
    if {$names != [list $master]} {
      fault "wrong views" "$instance is a $master, but its $kind [file tail $file] defines [expr {$names == "" ? "no master" : [join $names {, }]}]"
    }
    foreach name $names {
      dict lappend defined [list $kind $name] "[file tail $file] of $instance"
    }
  }
}
dict for {key users} $defined {
  lassign $key kind name
  if {[llength $users] > 1} {
    fault "name collisions" "$name is defined by more than one $kind: [join $users {, }]"
  }
}
if {[dict size $faults] > 0} {
  finish
}
puts "Parent: $mode $corner, [join [lmap {prefix instance master} $blocks {format "%s %s" $instance $master}] {, }], each defined once"

# Read the abstracts, the timing views of one mode and corner and the port driver's library
read_lef $::env(TECH_LEF)
read_lef $::env(SITE_LEF)
foreach {prefix instance master} $blocks {
  read_lef [block_file $prefix LEF]
}
read_liberty $::env(DRIVER_LIB)
foreach {prefix instance master} $blocks {
  read_liberty [block_file $prefix LIB]
}
read_verilog $::env(PARENT_NETLIST)
link_design batis_parent
foreach {prefix instance master} $blocks {
  puts "Parent: $mode $corner, $instance from [file tail [block_file $prefix LEF]] and [file tail [block_file $prefix LIB]]"
}

# Floorplan the blocks side by side, with a margin around each
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin $::env(PARENT_MARGIN)
set die_width $margin
set die_height 0
foreach {prefix instance master} $blocks {
  set cell [[ord::get_db] findMaster $master]
  set origin($instance) [list $die_width $margin]
  set die_width [expr {$die_width + double([$cell getWidth]) / $dbu + $margin}]
  set die_height [expr {max($die_height, double([$cell getHeight]) / $dbu + 2 * $margin)}]
}
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height"
puts [format "Parent: die %.2f x %.2f um" $die_width $die_height]

# Place each block as a macro and hold every pin to the edge that the parent routes it from
set sides {
  west  {thru_in* s_carrier_*}
  east  {thru_out*}
  south {m_dac_* lane* sysref}
  north {ring_* core_clk core_rst_n test_clk test_mode scan_en scan_in* scan_out*}
}
foreach {prefix instance master} $blocks {
  set block [[ord::get_db_block] findInst $instance]
  lassign $origin($instance) x y
  $block setOrient R0
  $block setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $block setPlacementStatus LOCKED
  set box [$block getBBox]
  puts [format "Parent: %s placed at (%.2f, %.2f) to (%.2f, %.2f) um" $instance \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]

  set counts {west 0 east 0 south 0 north 0}
  foreach iterm [$block getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type == "POWER" || $type == "GROUND"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set expected ""
    foreach {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name] && $expected == ""} {
          set expected $side
        }
      }
    }
    set pin [$iterm getBBox]
    set found {}
    if {[$pin xMin] == [$box xMin]} { lappend found west }
    if {[$pin xMax] == [$box xMax]} { lappend found east }
    if {[$pin yMin] == [$box yMin]} { lappend found south }
    if {[$pin yMax] == [$box yMax]} { lappend found north }
    if {$expected == ""} {
      fault "pin edges" "$instance/$name has no side in the parent floorplan"
    } elseif {$found != $expected} {
      fault "pin edges" "$instance/$name on the [expr {$found == "" ? "inside" : [join $found " and "]}] edge, not $expected"
    } else {
      dict incr counts $expected
    }
  }
  puts "Parent: $instance pins by edge, [join [lmap {side count} $counts {concat $side $count}] {, }]"
}

# Take a clock's insertion at one block from its timing view
# The midpoint of the earliest and latest clock tree arcs, at the slew that the
# parent gives the block's clock pin, stands for the mean arrival at the block's
# registers.
proc view_insertion {instance clock} {
  set prefix [dict get $::prefixes $instance]
  set file [block_file $prefix LIB]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock\") \{" $text]
  if {$start < 0} {
    error "[file tail $file] has no clock pin $clock"
  }
  set body [string range $text $start [expr {$start + 20000}]]
  set body [string range $body 0 [string first "\n    \}" $body]]
  set pin [get_pins $instance/$clock]
  set insertion {}
  foreach {kind slew} [list min [get_property $pin slew_min_rise] max [get_property $pin slew_max_rise]] {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $kind]
    if {![regexp $pattern $body -> template values]} {
      error "[file tail $file] has no ${kind}_clock_tree_path on $clock"
    }
    set at [string first "lu_table_template($template) \{" $text]
    regexp -start $at {index_1\("([^"]*)"\)} $text -> index

    # Interpolate between the two table points around the slew
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && [lindex $index [expr {$i + 1}]] < $slew} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    lappend insertion [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  set mid [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
  set ::view_insertion($instance,$clock) [list {*}$insertion $mid]
  puts [format "Parent: %s %s insertion %.1f to %.1f ps in the view, SoC registers at %.1f ps after the block pin" \
    $instance $clock {*}$insertion $mid]
  return $mid
}

# Read the parent's constraints
read_sdc $::env(PARENT_SDC)
source [file join [file dirname [info script]] interfaces.tcl]

# Bound the reference difference of a clock
# The block's reference register arrives somewhere in the view's insertion
# range, so within half the range of its midpoint. Its early and late arrivals
# spread further than the 5% derate that the SoC side is given, by the smaller
# and larger slews of the early and late analysis, taken here as up to another 5%.
# The bound holds for the arrivals alone: each side's clock reconvergence
# credit is taken out first, because the block's reference register can share
# a leaf buffer with the launching register, as no SoC register does.
proc reference_tolerance {instance clock} {
  if {$clock in $::pin_clocks} {
    return 0.5
  }
  lassign $::view_insertion($instance,$clock) earliest latest middle
  expr {($latest - $earliest) / 2 + 0.05 * $middle}
}

# Compare every port of each block with the block's own timing
# The two differ in the register on the other side of each port, whose clock
# arrival each side reports as the port's reference. What is left once that is
# taken out is the boundary model with its drivers and loads.
set model_tolerance $::env(PARENT_MODEL_TOLERANCE)
set worst {}
foreach {prefix instance master} $blocks {

  # Write the setup and hold slack of every port of the block
  set parent_file [block_file $prefix PARENT_SLACKS]
  lassign [write_slacks $parent_file $mode $corner ${prefix}_] count constrained
  puts "Parent: $mode $corner, $instance $constrained of $count ports constrained in setup and hold"
  if {[catch {read_slacks [block_file $prefix BLOCK_SLACKS]} block]} {
    fault "block figures" "no figures of $master: $block"
    continue
  }
  set parent [read_slacks $parent_file]

  set compared 0
  dict for {port entry} $block {
    set parent_port ${prefix}_$port
    if {![dict exists $parent $port]} {
      fault "missing paths" "$parent_port is timed in $master but is not a parent port"
      continue
    }
    set direction [lindex $entry 3]
    foreach check {setup hold} index {4 7} credit_index {10 11} {
      lassign [lrange $entry $index [expr {$index + 2}]] block_slack clock block_reference
      lassign [lrange [dict get $parent $port] $index [expr {$index + 2}]] parent_slack parent_clock parent_reference
      set block_credit [lindex $entry $credit_index]
      set parent_credit [lindex [dict get $parent $port] $credit_index]
      if {$block_slack == "-" && $parent_slack == "-"} {
        continue
      }
      if {$parent_slack == "-"} {
        fault "missing paths" "$parent_port has no constrained $check path, $master has $block_slack ps"
        continue
      }
      if {$block_slack == "-"} {
        fault "extra paths" "$parent_port has a $check path of $parent_slack ps that $master does not have"
        continue
      }
      if {$parent_clock != $clock} {
        fault "reference differences" "$parent_port $check counts from ${prefix}_$parent_clock, in $master from $clock"
        continue
      }

      # Take the reference out: a later launch or an earlier capture costs slack
      set sign [expr {($direction == "input") == ($check == "setup") ? 1 : -1}]
      set reference [expr {$parent_reference - $block_reference}]
      set model [expr {$parent_slack - $block_slack + $sign * $reference}]
      if {abs($model) > $model_tolerance} {
        fault "model differences" [format "%s %s slack %.1f ps against %s's %.1f ps, %.1f ps apart beyond the reference, limit %s ps" \
          $parent_port $check $parent_slack $master $block_slack $model $model_tolerance]
      }

      # Bound the reference arrivals without their reconvergence credits
      set credit [expr {$block_credit - $parent_credit}]
      set arrival [expr {$reference + $credit}]
      set limit [reference_tolerance $instance $clock]
      if {abs($arrival) > $limit} {
        fault "reference differences" [format "%s %s reference %.1f ps against %s's %.1f ps, credits %.1f and %.1f ps, arrivals %.1f ps apart, limit %.1f ps" \
          $parent_port $check $parent_reference $master $block_reference $parent_credit $block_credit $arrival $limit]
      }
      if {$parent_slack < 0} {
        fault "negative slacks" [format "%s %s slack %.1f ps" $parent_port $check $parent_slack]
      }
      incr compared

      # Keep each interface's worst slack on both sides, with the largest differences
      set key [list $master [lindex $entry 2] $check]
      if {![dict exists $worst $key]} {
        dict set worst $key [list $block_slack $parent_slack $arrival $credit $model]
      } else {
        lassign [dict get $worst $key] old_block old_parent old_arrival old_credit old_model
        dict set worst $key [list [expr {min($old_block, $block_slack)}] [expr {min($old_parent, $parent_slack)}] \
          [expr {abs($arrival) > abs($old_arrival) ? $arrival : $old_arrival}] \
          [expr {abs($credit) > abs($old_credit) ? $credit : $old_credit}] \
          [expr {abs($model) > abs($old_model) ? $model : $old_model}]]
      }
    }
  }
  puts "Parent: $mode $corner, $instance $compared port slacks compared with $master's, model tolerance $model_tolerance ps"
}

# Print each interface: worst slacks, and the largest arrival, credit and model differences over its ports
puts [format "Parent: %-5s %-6s %-12s %-14s %-6s %9s %9s %7s %9s %7s %7s" Mode Corner Block Interface Check Block Parent Diff \
  Reference Credit Model]
dict for {key values} $worst {
  lassign $key master name check
  lassign $values block_slack parent_slack arrival credit model
  puts [format "Parent: %-5s %-6s %-12s %-14s %-6s %9.1f %9.1f %7.1f %9.1f %7.1f %7.1f" $mode $corner $master $name $check \
    $block_slack $parent_slack [expr {$parent_slack - $block_slack}] $arrival $credit $model]
}
finish
