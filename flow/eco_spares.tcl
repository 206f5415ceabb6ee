# Metal-only ECO on spare cells

source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] summary.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_modes
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $::env(REPORT_DIR)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH_UM) * $dbu)}]
set spare_prefix $::env(SPARE_PREFIX)

# Find instances and nets by their plain names
# The database escapes the brackets of bus bits, which the names given here do not.
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc find_register {name} {
  foreach inst [$::block getInsts] {
    set plain_name [plain [$inst getName]]
    if {$plain_name == $name || [string first "${name}\$" $plain_name] == 0} {
      return $inst
    }
  }
  error "Spare mapping: no register $name"
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc loads {net} {
  return [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : "NULL"}
  }] NULL]
}
proc output_net_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "Spare mapping: [$inst getName] has no output"
}
proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Registers behind a net, through logic, with the inversions on the way
# A register's QN output counts as one inversion.
proc support {net {depth 0}} {
  set iterm [driver $net]
  if {$iterm == "NULL" || $depth > 12} {
    return {}
  }
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return [list [plain [$inst getName]]]
  }
  set result {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] != "NULL"} {
      set result [lsort -unique [concat $result [support [$input getNet] [expr {$depth + 1}]]]]
    }
  }
  return $result
}
proc inversions {net} {
  set count 0
  while {1} {
    set iterm [driver $net]
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[is_register $inst]} {
      return [expr {$count + ([[$iterm getMTerm] getName] == "QN")}]
    }
    if {[regexp {^INV} $cell]} {
      incr count
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      error "Spare mapping: [$net getName] reaches a register through $cell, not through buffers and inverters"
    }
    set net [[lindex [loads_of_inst $inst] 0] getNet]
  }
}
proc loads_of_inst {inst} {
  return [lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] != "NULL" ? $iterm : "NULL"}
  }] NULL]
}

# Nets of a register's next-state logic
proc cone {net {depth 0}} {
  set result [list $net]
  set iterm [driver $net]
  if {$iterm == "NULL" || $depth > 8 || [is_register [$iterm getInst]]} {
    return $result
  }
  foreach input [loads_of_inst [$iterm getInst]] {
    foreach item [cone [$input getNet] [expr {$depth + 1}]] {
      if {[lsearch -exact $result $item] < 0} {
        lappend result $item
      }
    }
  }
  return $result
}
proc d_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] == "D"} {
      return [$iterm getNet]
    }
  }
  error "Spare mapping: [$inst getName] has no D pin"
}

# Find each event net: the XOR of a toggle and its seen copy in a flag's next state
# The net nearest the flag whose registers are exactly the two is the event,
# true or inverted as the inversions on its inputs give.
set events {}
foreach {flag toggle seen} $::env(SPARE_EVENTS) {
  set flag_inst [find_register $flag]
  set toggle_name [plain [[find_register $toggle] getName]]
  set seen_name [plain [[find_register $seen] getName]]
  set flag_cone [cone [d_net $flag_inst]]
  set found {}
  foreach net $flag_cone {
    if {[support $net] == [lsort [list $toggle_name $seen_name]]} {
      set nearest 1
      foreach iterm [loads $net] {
        set out [output_net [$iterm getInst]]
        if {$out != "NULL" && [support $out] == [lsort [list $toggle_name $seen_name]]} {
          set nearest 0
        }
      }
      if {$nearest} {
        lappend found $net
      }
    }
  }
  if {[llength $found] != 1} {
    error "Spare mapping: [llength $found] event nets for $flag, expected one"
  }
  set event [lindex $found 0]
  set event_cell [[[[driver $event] getInst] getMaster] getName]
  if {![regexp {^XOR2} $event_cell]} {
    error "Spare mapping: the event of $flag comes from $event_cell, and only an XOR2 event is mapped"
  }

  # Check the event's polarity and that only the flag's logic reads it
  set parity 0
  foreach input [loads_of_inst [[driver $event] getInst]] {
    incr parity [inversions [$input getNet]]
  }
  set inverted [expr {$parity % 2}]
  foreach iterm [loads $event] {
    set out [output_net [$iterm getInst]]
    if {$out == "NULL" || [lsearch -exact $flag_cone $out] < 0} {
      error "Spare mapping: [$event getName] also feeds [[$iterm getInst] getName], outside the flag's logic"
    }
  }
  puts "Spare mapping: $flag event net [$event getName] from $event_cell [[[driver $event] getInst] getName],\
    [lindex {true inverted} $inverted], [llength [loads $event]] loads"
  lappend events [list $flag $event [loads $event] $inverted]
}

# Find the enable's net: the true copy nearest its register
set enable_inst [find_register $::env(SPARE_ENABLE)]
set frontier [list [list [output_net $enable_inst] 1]]
set enable ""
while {$enable == "" && [llength $frontier] > 0} {
  set candidates {}
  set next {}
  foreach item $frontier {
    lassign $item net inverted
    if {!$inverted} {
      lappend candidates $net
    }
    foreach iterm [loads $net] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[regexp {^INV} $cell]} {
        lappend next [list [output_net [$iterm getInst]] [expr {!$inverted}]]
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        lappend next [list [output_net [$iterm getInst]] $inverted]
      }
    }
  }
  foreach net $candidates {
    if {$enable == "" || [llength [loads $net]] > [llength [loads $enable]]} {
      set enable $net
    }
  }
  set frontier $next
}
if {$enable == ""} {
  error "Spare mapping: no true copy of $::env(SPARE_ENABLE)"
}
puts "Spare mapping: $::env(SPARE_ENABLE) net [$enable getName], [llength [loads $enable]] loads"

# List the free spares of each group
# A spare is free while every input is on its group's tie net and its output is open.
set groups {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\\d+_\\d+)_(\[a-z0-9\]+)_(\\d+)\$" [$inst getName] -> group kind index]} {
    continue
  }
  set tie [$block findNet ${spare_prefix}${group}_low]
  set free [expr {[output_net $inst] == "NULL"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != $tie} {
      set free 0
    }
  }
  if {$free} {
    dict lappend groups $group $kind $inst
  }
}
proc free_spares {group kind} {
  if {![dict exists $::groups $group]} {
    return {}
  }
  set result {}
  foreach {spare_kind inst} [dict get $::groups $group] {
    if {$spare_kind == $kind} {
      lappend result $inst
    }
  }
  return $result
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# List the groups within reach of each event: a free NAND2 and INVx2 pair
# whose distance to the event's driver and to each of its loads is within reach
set and_kinds [list $::env(SPARE_NAND_KIND) $::env(SPARE_INV_KIND)]
set choices {}
foreach item $events {
  lassign $item flag event event_loads
  set points [list [pin_xy [driver $event]]]
  foreach iterm $event_loads {
    lappend points [pin_xy $iterm]
  }
  set options {}
  set nearest ""
  foreach group [dict keys $groups] {
    set nands [free_spares $group [lindex $and_kinds 0]]
    set inverters [free_spares $group [lindex $and_kinds 1]]
    if {[llength $nands] == 0 || [llength $inverters] == 0} {
      continue
    }
    set where [inst_xy [lindex $nands 0]]
    set far 0
    foreach point $points {
      set far [expr {max($far, [distance $where $point])}]
    }
    if {$nearest == "" || $far < [lindex $nearest 1]} {
      set nearest [list $group $far]
    }
    if {$far <= $reach} {
      lappend options $group
    }
  }
  if {[llength $options] == 0} {
    error "Spare mapping: no free [join $and_kinds { and }] within $::env(SPARE_REACH_UM) um of\
      the event net [$event getName] of $flag (nearest group [lindex $nearest 0] at [um [lindex $nearest 1]] um)"
  }
  lappend choices $options
}
set buffer_options {}
set enable_point [pin_xy [driver $enable]]
foreach group [dict keys $groups] {
  set buffers [free_spares $group $::env(SPARE_BUFFER_KIND)]
  if {[llength $buffers] > 0 && [distance [inst_xy [lindex $buffers 0]] $enable_point] <= $reach} {
    lappend buffer_options $group
  }
}
if {[llength $buffer_options] == 0} {
  error "Spare mapping: no free $::env(SPARE_BUFFER_KIND) within $::env(SPARE_REACH_UM) um of\
    the driver of [$enable getName]"
}

# Choose the groups by route length
# Each choice is scored by the half-perimeter of every net that it touches.
set enable_points [lmap iterm [$enable getITerms] {pin_xy $iterm}]
proc score {buffer_group lane_groups} {
  set used {}
  set buffer_point [inst_xy [lindex [free_spares $buffer_group $::env(SPARE_BUFFER_KIND)] 0]]
  set total [expr {[span [concat $::enable_points [list $buffer_point]]] - [span $::enable_points]}]
  set branch [list $buffer_point]
  foreach item $::events group $lane_groups {
    dict incr used $group
    set count [dict get $used $group]
    set nands [free_spares $group [lindex $::and_kinds 0]]
    set inverters [free_spares $group [lindex $::and_kinds 1]]
    if {$count > [llength $nands] || $count > [llength $inverters]} {
      return ""
    }
    set nand_point [inst_xy [lindex $nands [expr {$count - 1}]]]
    set inverter_point [inst_xy [lindex $inverters [expr {$count - 1}]]]
    lassign $item flag event event_loads
    set total [expr {$total + [span [list [pin_xy [driver $event]] $nand_point]]}]
    set total [expr {$total + [span [list $nand_point $inverter_point]]}]
    set total [expr {$total + [span [concat [list $inverter_point] [lmap iterm $event_loads {pin_xy $iterm}]]]}]
    lappend branch $nand_point
  }
  return [expr {$total + [span $branch]}]
}
proc assignments {choices} {
  if {[llength $choices] == 0} {
    return [list {}]
  }
  set result {}
  foreach rest [assignments [lrange $choices 1 end]] {
    foreach group [lindex $choices 0] {
      lappend result [concat [list $group] $rest]
    }
  }
  return $result
}
set best ""
foreach buffer_group $buffer_options {
  foreach lane_groups [assignments $choices] {
    set cost [score $buffer_group $lane_groups]
    if {$cost != "" && ($best == "" || $cost < [lindex $best 0])} {
      set best [list $cost $buffer_group $lane_groups]
    }
  }
}
if {$best == ""} {
  error "Spare mapping: the groups within reach hold too few free pairs for [llength $events] events"
}
lassign $best cost buffer_group lane_groups
puts "Spare mapping: groups chosen by route length, [um $cost] um of half-perimeter on the touched nets"

# Record every net's pins before the change
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}
global_route -start_incremental

# Wire the buffered branch of the enable
set used {}
set report {}
# The spares are dont_touch, which holds their pins too, so it is lifted while
# they are wired and set again after.
foreach group [lsort -unique [concat $buffer_group $lane_groups]] {
  [$block findNet ${spare_prefix}${group}_low] setDoNotTouch 0
}
set buffer [lindex [free_spares $buffer_group $::env(SPARE_BUFFER_KIND)] 0]
set branch [odb::dbNet_create $block $::env(SPARE_ENABLE_BRANCH)]
$buffer setDoNotTouch 0
foreach iterm [$buffer getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $enable
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $branch
  }
}
$buffer setDoNotTouch 1
lappend report [list [$buffer getName] [[$buffer getMaster] getName] $buffer_group [um [distance [inst_xy $buffer] $enable_point]] \
  "[$enable getName] to [$branch getName]"]

# Gate each event with an AND of the spare pair
# A true event passes a NAND2 and then the inverter to the flag's logic. An
# inverted one is turned true by the inverter first, and the NAND2 gives the
# inverted gated event that the flag's logic reads.
set lane 0
foreach item $events group $lane_groups {
  lassign $item flag event event_loads inverted
  dict incr used $group
  set count [dict get $used $group]
  set nand [lindex [free_spares $group [lindex $and_kinds 0]] [expr {$count - 1}]]
  set inverter [lindex [free_spares $group [lindex $and_kinds 1]] [expr {$count - 1}]]
  set inner [odb::dbNet_create $block [format $::env(SPARE_EVENT_INNER_NET) $lane]]
  set gated [odb::dbNet_create $block [format $::env(SPARE_EVENT_NET) $lane]]
  if {$inverted} {
    set first $inverter
    set second $nand
  } else {
    set first $nand
    set second $inverter
  }
  $nand setDoNotTouch 0
  $inverter setDoNotTouch 0
  foreach iterm [loads_of_inst $nand] {
    $iterm disconnect
  }
  [lindex [loads_of_inst $inverter] 0] disconnect
  set first_inputs [lmap mterm [[$first getMaster] getMTerms] {
    expr {[$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" ? [$first findITerm [$mterm getName]] : "NULL"}
  }]
  set first_inputs [lsearch -all -inline -not -exact $first_inputs NULL]
  set second_inputs [lmap mterm [[$second getMaster] getMTerms] {
    expr {[$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" ? [$second findITerm [$mterm getName]] : "NULL"}
  }]
  set second_inputs [lsearch -all -inline -not -exact $second_inputs NULL]
  [lindex $first_inputs 0] connect $event
  if {$first == $nand} {
    [lindex $first_inputs 1] connect $branch
  }
  [output_net_iterm $first] connect $inner
  [lindex $second_inputs 0] connect $inner
  if {$second == $nand} {
    [lindex $second_inputs 1] connect $branch
  }
  [output_net_iterm $second] connect $gated
  foreach iterm $event_loads {
    $iterm disconnect
    $iterm connect $gated
  }
  $nand setDoNotTouch 1
  $inverter setDoNotTouch 1
  set far 0
  foreach point [concat [list [pin_xy [driver $event]]] [lmap iterm $event_loads {pin_xy $iterm}]] {
    set far [expr {max($far, [distance [inst_xy $nand] $point])}]
  }
  foreach spare [list $first $second] {
    set inputs [lmap iterm [loads_of_inst $spare] {[$iterm getNet] getName}]
    lappend report [list [$spare getName] [[$spare getMaster] getName] $group [um $far] \
      "[join $inputs { and }] to [[output_net $spare] getName]"]
  }
  puts "Spare mapping: $flag reads [$gated getName] in place of [$event getName] at [llength $event_loads] pins"
  incr lane
}
foreach group [lsort -unique [concat $buffer_group $lane_groups]] {
  [$block findNet ${spare_prefix}${group}_low] setDoNotTouch 1
}

# List the touched nets and unroute them
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) != [net_pins $net]} {
    lappend touched $name
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Spare mapping: [llength $touched] nets touched"
set handle [open $::env(REPORT_DIR)/eco_touched_nets.txt w]
puts $handle [join [lsort $touched] \n]
close $handle
set handle [open $::env(REPORT_DIR)/eco_spares.txt w]
puts $handle [format "%-28s %-22s %-6s %9s  %s" spare cell group reach_um connects]
foreach row $report {
  puts $handle [format "%-28s %-22s %-6s %9s  %s" {*}$row]
  puts [format "Spare mapping: %-28s %-22s group %-5s %7s um  %s" {*}$row]
}
close $handle

# Route the touched nets
# Every other wire stays as routed, and the cells keep their places, so only
# metal and via layers change.
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Write the final views
write_db $::env(OUTPUT_DB)
write_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(FINAL_NETLIST)

# Time the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FINAL_SPEF)
read_spef $::env(FINAL_SPEF)
write_summary $::env(REPORT_DIR)/eco_summary.txt "ECO" [router_violations $::env(REPORT_DIR)/eco_drc.rpt]
