# Layout facts for the floorplan and scan check

source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Write JSON values
proc text {value} {
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

proc array_of {items} {
  return "\[[join $items ", "]\]"
}

proc object_of {args} {
  return "{[join [lmap {key value} $args {format {"%s": %s} $key $value}] ", "]}"
}

proc box_json {box} {
  return [array_of [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $::dbu}]
  }]]
}

# Default the spare settings until the Makefile passes them
foreach {key value} {
  SPARE_PREFIX spare_
  SPARE_CELLS {INVx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 1
               BUFx4_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2}
  SPARE_TIE_CELLS {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
  SPARE_GRID {6 3}
} {
  if {![info exists ::env($key)]} {
    set ::env($key) $value
  }
}

# Record the flow's settings
set settings {}
foreach key {CORE_UTILIZATION DIE_ASPECT_RATIO MACRO_HALO MACRO_CHANNEL
             MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS
             SPARE_PREFIX SPARE_CELLS SPARE_TIE_CELLS SPARE_GRID} {
  lappend settings $key [text [join $::env($key)]]
}

# Record the macros and the side their signal pins face
set macros {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes $box
  set x0 [$box xMax]
  set y0 [$box yMax]
  set x1 [$box xMin]
  set y1 [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set x0 [expr {min($x0, [$pin xMin])}]
    set y0 [expr {min($y0, [$pin yMin])}]
    set x1 [expr {max($x1, [$pin xMax])}]
    set y1 [expr {max($y1, [$pin yMax])}]
  }
  set side unknown
  if {$x1 - $x0 < [$box dx] / 4} {
    set side [expr {$x0 == [$box xMin] ? "west" : ($x1 == [$box xMax] ? "east" : "unknown")}]
  } elseif {$y1 - $y0 < [$box dy] / 4} {
    set side [expr {$y0 == [$box yMin] ? "south" : ($y1 == [$box yMax] ? "north" : "unknown")}]
  }
  lappend macros [object_of \
    name [text [$inst getName]] master [text [[$inst getMaster] getName]] \
    orient [text [$inst getOrient]] box [box_json $box] pin_side [text $side]]
}

# Count standard cells inside the keep-out around a macro
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} {
    continue
  }
  set cell [$inst getBBox]
  foreach box $macro_boxes {
    if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax]
        && [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
      incr intruders
      break
    }
  }
}

# Record the pins
set pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [object_of net [text [$bterm getName]] layer [text $layer]]
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      lappend pins [object_of name [text [$bterm getName]] side [text $side] \
        x [format %.3f [expr {double($x) / $dbu}]] y [format %.3f [expr {double($y) / $dbu}]] \
        layer [text $layer]]
    }
  }
}

# Trace the scan chains from each scan_in
# Buffers and inverters may stand between stages, and each stage inverts.
proc next_stage {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master] && $pin == "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^INV} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

set chains {}
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set inversions 0
  set scan_out ""
  set fault ""
  set tail ""
  while {$net != "NULL"} {
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      set fault "[llength $stages] scan loads on [$net getName]"
      break
    }
    lassign [lindex $stages 0] kind object count
    incr inversions $count
    if {$kind == "port"} {
      set scan_out $object
      break
    }
    incr length
    incr inversions
    set tail $object
    set clock [register_clock $object]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$object findITerm QN] getNet]
    if {$length > 1000000} {
      set fault "loop"
      break
    }
  }
  incr chained $length
  set tail_first_stage [expr {$tail != "" && [first_stage $tail [register_clock $tail]]}]
  lappend chains [object_of index $index scan_out [text $scan_out] \
    clocks [array_of [lmap clock $clocks {text $clock}]] \
    length $length inverted [expr {$inversions % 2 ? "true" : "false"}] \
    tail_first_stage [expr {$tail_first_stage ? "true" : "false"}] fault [text $fault]]
}
set spare_prefix $::env(SPARE_PREFIX)
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [$inst getName]]} {
    incr scan_flops
  }
}

# Record the rows
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [array_of [list [format %.3f [expr {double([$box xMin]) / $dbu}]] \
    [format %.3f [expr {double([$box xMax]) / $dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]]
}

# Record the spare cells, their groups and what ties them
# A free spare must be fixed, every input on a spare tie, every output open and
# no pin on a clock. A spare that a change has wired in drives loads, and each
# of its inputs is driven, by a tie where the change leaves it unused.
set spare_cells {}
set spare_faults {}
set spare_used {}
proc spare_is_used {inst} {
  if {[regexp {^TIE} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
      return 1
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver != "NULL" && ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![string match ${spare_prefix}* $inst_name]} {
    continue
  }
  set master [$inst getMaster]
  dict incr spare_cells [$master getName]
  if {![regexp "^${spare_prefix}(\\d+_\\d+)_" $inst_name -> group]} {
    lappend spare_faults "$inst_name is in no group"
    continue
  }
  set box [$inst getBBox]
  if {![info exists group_box($group)]} {
    set group_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
  }
  lassign $group_box($group) x0 y0 x1 y1 count
  set group_box($group) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}] [incr count]]
  if {[$inst getPlacementStatus] != "FIRM"} {
    lappend spare_faults "$inst_name is [$inst getPlacementStatus], not fixed"
  }
  if {[spare_is_used $inst]} {
    lappend spare_used $inst_name
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_name $inst_name/[[$iterm getMTerm] getName]
      if {[$iterm getNet] == "NULL"} {
        lappend spare_faults "$pin_name of a used spare is open"
      } elseif {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] < 2} {
        lappend spare_faults "$pin_name of a used spare drives nothing"
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_name $inst_name/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[llength [get_property [get_pins $pin_name] clocks]] > 0} {
      lappend spare_faults "$pin_name is on a clock"
    }
    if {[$iterm isInputSignal]} {
      set driver "NULL"
      if {$net != "NULL"} {
        set driver [$net getFirstOutput]
      }
      if {$driver == "NULL" || ![string match ${spare_prefix}* [[$driver getInst] getName]]
          || ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
        lappend spare_faults "$pin_name is not tied by a spare tie"
      }
    } elseif {[$iterm isOutputSignal] && $net != "NULL"} {
      set loads [$net getBTermCount]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && !([regexp {^TIE} [$master getName]]
            && [string match ${spare_prefix}* [[$load getInst] getName]])} {
          incr loads
        }
      }
      if {$loads > 0} {
        lappend spare_faults "$pin_name drives $loads loads"
      }
    }
  }
}
set spare_groups {}
foreach group [lsort -dictionary [array names group_box]] {
  lassign $group_box($group) x0 y0 x1 y1 count
  lappend spare_groups [object_of name [text ${spare_prefix}$group] cells $count \
    x [format %.3f [expr {($x0 + $x1) / 2.0 / $dbu}]] y [format %.3f [expr {($y0 + $y1) / 2.0 / $dbu}]]]
}
set spares [object_of \
  cells [object_of {*}$spare_cells] \
  used [array_of [lmap name [lsort $spare_used] {text $name}]] \
  groups [array_of $spare_groups] \
  faults [array_of [lmap fault $spare_faults {text $fault}]]]

# Record the layers that carry signal wires
set wire_layers {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_RECT]} {
      dict set wire_layers [[$decoder getLayer] getName] 1
    }
  }
}

# Trace each clock gate's clock input to the cell that drives it
# Clock buffers and inverters are passed, so a gate that another gate drives
# shows that gate as its source.
set clock_gates {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set source ""
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set upstream [$driver getInst]
    set master [[$upstream getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set source [$upstream getName]
      break
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      break
    }
    set net [[$upstream getFirstInput] getNet]
  }
  lappend clock_gates [object_of name [text [$inst getName]] source_gate [text $source]]
}

# Record where each carrier path's registers reach
# Each path gives its count, its highest register, the middle 80% of its
# heights and how many of its registers lie over the lanes' capture registers.
set lane_points [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_duc\.g_lane\\?\[([0-9]+)\\?\]\.u_lane_rx\.data_q} [$inst getName] -> lane]} {
    set box [$inst getBBox]
    dict lappend lane_points $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Take the middle 80% of each lane's capture registers in each direction
# A few of them can sit far from their pins, and their box would otherwise
# cover the paths beside the lanes.
set lane_boxes [dict create]
dict for {lane points} $lane_points {
  set count [llength $points]
  set low [expr {int(0.1 * ($count - 1))}]
  set high [expr {int(0.9 * ($count - 1))}]
  set x0 [lindex [lsort -integer [lmap point $points {lindex $point 0}]] $low]
  set y0 [lindex [lsort -integer [lmap point $points {lindex $point 1}]] $low]
  set x1 [lindex [lsort -integer [lmap point $points {lindex $point 2}]] $high]
  set y1 [lindex [lsort -integer [lmap point $points {lindex $point 3}]] $high]
  dict set lane_boxes $lane [list $x0 $y0 $x1 $y1]
}
set carrier_paths [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_duc\.g_carrier\\?\[([0-9]+)\\?\]\.} [$inst getName] -> path]
      && [[$inst getMaster] isSequential]} {
    set box [$inst getBBox]
    set over 0
    dict for {lane corners} $lane_boxes {
      lassign $corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set over 1
      }
    }
    dict lappend carrier_paths $path [list [expr {double([$box yMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $over]
  }
}
set carrier_registers {}
foreach path [lsort -integer [dict keys $carrier_paths]] {
  set registers [dict get $carrier_paths $path]
  set count [llength $registers]
  set heights [lsort -real [lmap register $registers {lindex $register 1}]]
  set highest [tcl::mathfunc::max {*}[lmap register $registers {lindex $register 0}]]
  set over [tcl::mathop::+ {*}[lmap register $registers {lindex $register 2}]]
  lappend carrier_registers [object_of path $path registers $count top [format %.3f $highest] \
    low [format %.3f [lindex $heights [expr {int(0.1 * ($count - 1))}]]] \
    high [format %.3f [lindex $heights [expr {int(0.9 * ($count - 1))}]]] \
    over_lane_capture $over]
}
set lane_capture {}
dict for {lane corners} $lane_boxes {
  lappend lane_capture [object_of lane $lane box [array_of [lmap value $corners {format %.3f [expr {double($value) / $dbu}]}]]]
}

# Write the facts
set utilization [expr {$::utilization}]
set facts [object_of \
  settings [object_of {*}$settings] \
  die [box_json $die] core [box_json $core] \
  utilization_pct [format %.2f $utilization] \
  macros [array_of $macros] \
  cells_in_keepout $intruders \
  pins [array_of $pins] \
  supply_pins [array_of $supply_pins] \
  chains [array_of $chains] \
  scan_flops $scan_flops chained_flops $chained \
  rows [array_of $rows] \
  spares $spares \
  clock_gates [array_of $clock_gates] \
  carrier_registers [array_of $carrier_registers] \
  lane_capture [array_of $lane_capture] \
  signal_wire_layers [array_of [lmap layer [dict keys $wire_layers] {text $layer}]]]
set file [open $::env(FACTS_FILE) w]
puts $file $facts
close $file
puts "Facts: [llength $macros] macros, [llength $pins] pins, [llength $chains] chains, $chained of $scan_flops scan flops chained"
puts "Facts: [llength $rows] rows, [llength $spare_groups] spare groups, [llength $spare_used] spares used,\
  [llength $spare_faults] spare faults"
