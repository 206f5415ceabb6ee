# Parent-level timing of the block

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

# Read the abstract, one timing view and the port driver's library
read_lef $::env(TECH_LEF)
read_lef $::env(SITE_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(DRIVER_LIB)
read_liberty $::env(VIEW_LIB)
read_verilog $::env(PARENT_NETLIST)
link_design batis_parent
puts "Parent: $mode $corner, [file tail $::env(VIEW_LEF)] and [file tail $::env(VIEW_LIB)]"

# Floorplan a margin around the block
set master [[ord::get_db] findMaster batis_duc]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set margin $::env(PARENT_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height"

# Place the block as a macro in the middle
set instance [[ord::get_db_block] findInst u_duc]
$instance setOrient R0
$instance setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus LOCKED
set box [$instance getBBox]
puts [format "Parent: die %.2f x %.2f um, u_duc placed at (%.2f, %.2f) to (%.2f, %.2f) um" $die_width $die_height \
  [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
  [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]

# Hold every block pin to the edge that the parent routes it from
set sides {
  west  {thru_in* s_carrier_*}
  east  {thru_out*}
  south {m_dac_* lane* sysref}
  north {ring_* core_clk core_rst_n test_clk test_mode scan_en scan_in* scan_out*}
}
set counts {west 0 east 0 south 0 north 0}
foreach iterm [$instance getITerms] {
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
    fault "pin edges" "$name has no side in the parent floorplan"
  } elseif {$found != $expected} {
    fault "pin edges" "$name on the [expr {$found == "" ? "inside" : [join $found " and "]}] edge, not $expected"
  } else {
    dict incr counts $expected
  }
}
puts "Parent: pins by edge, [join [lmap {side count} $counts {concat $side $count}] {, }]"

# Take a clock's insertion from the timing view
# The midpoint of the earliest and latest clock tree arcs, at the slew that the
# parent gives the block's clock pin, stands for the mean arrival at the block's
# registers.
proc view_insertion {clock} {
  set channel [open $::env(VIEW_LIB)]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock\") \{" $text]
  if {$start < 0} {
    error "[file tail $::env(VIEW_LIB)] has no clock pin $clock"
  }
  set body [string range $text $start [expr {$start + 20000}]]
  set body [string range $body 0 [string first "\n    \}" $body]]
  set pin [get_pins u_duc/$clock]
  set insertion {}
  foreach {kind slew} [list min [get_property $pin slew_min_rise] max [get_property $pin slew_max_rise]] {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $kind]
    if {![regexp $pattern $body -> template values]} {
      error "[file tail $::env(VIEW_LIB)] has no ${kind}_clock_tree_path on $clock"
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
  set ::view_insertion($clock) [list {*}$insertion $mid]
  puts [format "Parent: %s insertion %.1f to %.1f ps in the view, SoC registers at %.1f ps after the block pin" \
    $clock {*}$insertion $mid]
  return $mid
}

# Read the parent's constraints
read_sdc $::env(PARENT_SDC)

# Write the setup and hold slack of every port
source [file join [file dirname [info script]] interfaces.tcl]
lassign [write_slacks $::env(PARENT_SLACKS) $mode $corner] count constrained
puts "Parent: $mode $corner, $constrained of $count ports constrained in setup and hold"

# Compare every port with the block's own timing
# The two differ in the register on the other side of each port, whose clock
# arrival each side reports as the port's reference. What is left once that is
# taken out is the boundary model with its drivers and loads.
set model_tolerance $::env(PARENT_MODEL_TOLERANCE)
if {[catch {read_slacks $::env(BLOCK_SLACKS)} block]} {
  fault "block figures" "no block figures: $block"
  finish
}
set parent [read_slacks $::env(PARENT_SLACKS)]

# Bound the reference difference of a clock
# The block's reference register arrives somewhere in the view's insertion
# range, so within half the range of its midpoint. Its early and late arrivals
# spread further than the 5% derate that the SoC side is given, by the smaller
# and larger slews of the early and late analysis, taken here as up to another 5%.
# The bound holds for the arrivals alone: each side's clock reconvergence
# credit is taken out first, because the block's reference register can share
# a leaf buffer with the launching register, as no SoC register does.
proc reference_tolerance {clock} {
  if {$clock in $::pin_clocks} {
    return 0.5
  }
  lassign $::view_insertion($clock) earliest latest middle
  expr {($latest - $earliest) / 2 + 0.05 * $middle}
}
set compared 0
set worst {}
dict for {port entry} $block {
  if {![dict exists $parent $port]} {
    fault "missing paths" "$port is timed in the block but is not a parent port"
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
      fault "missing paths" "$port has no constrained $check path, the block has $block_slack ps"
      continue
    }
    if {$block_slack == "-"} {
      fault "extra paths" "$port has a $check path of $parent_slack ps that the block does not have"
      continue
    }
    if {$parent_clock != $clock} {
      fault "reference differences" "$port $check counts from $parent_clock, in the block from $clock"
      continue
    }

    # Take the reference out: a later launch or an earlier capture costs slack
    set sign [expr {($direction == "input") == ($check == "setup") ? 1 : -1}]
    set reference [expr {$parent_reference - $block_reference}]
    set model [expr {$parent_slack - $block_slack + $sign * $reference}]
    if {abs($model) > $model_tolerance} {
      fault "model differences" [format "%s %s slack %.1f ps against the block's %.1f ps, %.1f ps apart beyond the reference, limit %s ps" \
        $port $check $parent_slack $block_slack $model $model_tolerance]
    }

    # Bound the reference arrivals without their reconvergence credits
    set credit [expr {$block_credit - $parent_credit}]
    set arrival [expr {$reference + $credit}]
    set limit [reference_tolerance $clock]
    if {abs($arrival) > $limit} {
      fault "reference differences" [format "%s %s reference %.1f ps against the block's %.1f ps, credits %.1f and %.1f ps, arrivals %.1f ps apart, limit %.1f ps" \
        $port $check $parent_reference $block_reference $parent_credit $block_credit $arrival $limit]
    }
    if {$parent_slack < 0} {
      fault "negative slacks" [format "%s %s slack %.1f ps" $port $check $parent_slack]
    }
    incr compared

    # Keep each interface's worst slack on both sides, with the largest differences
    set name [lindex $entry 2]
    set key "$name $check"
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
puts "Parent: $compared port slacks compared with the block's, model tolerance $model_tolerance ps"

# Print each interface: worst slacks, and the largest arrival, credit and model differences over its ports
puts [format "Parent: %-5s %-6s %-14s %-6s %9s %9s %7s %9s %7s %7s" Mode Corner Interface Check Block Parent Diff \
  Reference Credit Model]
dict for {key values} $worst {
  lassign $key name check
  lassign $values block_slack parent_slack arrival credit model
  puts [format "Parent: %-5s %-6s %-14s %-6s %9.1f %9.1f %7.1f %9.1f %7.1f %7.1f" $mode $corner $name $check \
    $block_slack $parent_slack [expr {$parent_slack - $block_slack}] $arrival $credit $model]
}
finish
