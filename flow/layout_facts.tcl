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

# Record the flow's settings
set settings {}
foreach key {CORE_UTILIZATION DIE_ASPECT_RATIO MACRO_HALO MACRO_CHANNEL
             MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS} {
  lappend settings $key [text $::env($key)]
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
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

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
  signal_wire_layers [array_of [lmap layer [dict keys $wire_layers] {text $layer}]]]
set file [open $::env(FACTS_FILE) w]
puts $file $facts
close $file
puts "Facts: [llength $macros] macros, [llength $pins] pins, [llength $chains] chains, $chained of $scan_flops scan flops chained"
