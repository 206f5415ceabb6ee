# Routed design summary

# Write the figures of a routed design, one per line
proc write_summary {file_name label drc_count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Count the instances
  # Placed instances are standard cells and macros, without taps and fill.
  set cells 0
  set slvt 0
  set macros 0
  set cell_area 0.0
  set other_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set other_area [expr {$other_area + $area}]
    } elseif {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      if {[regexp {^TAPCELL} [$master getName]]} {
        set other_area [expr {$other_area + $area}]
      }
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set placed [expr {$cells + $macros}]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set figures [list \
    placed_instances $placed \
    cell_area_um2 [format %.1f $cell_area] \
    utilization_pct [format %.2f [expr {100.0 * ($cell_area + $other_area) / $core_area}]] \
    slvt_pct [format %.2f [expr {100.0 * $slvt / $placed}]] \
    router_violations $drc_count]
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    lappend figures \
      ${scene}_setup_wns_ps [format %.1f [sta::worst_slack -max -scene $scene]] \
      ${scene}_setup_tns_ps [format %.1f [sta::total_negative_slack -max -scene $scene]] \
      ${scene}_hold_wns_ps [format %.1f [sta::worst_slack -min -scene $scene]] \
      ${scene}_hold_tns_ps [format %.1f [sta::total_negative_slack -min -scene $scene]]
  }

  set file [open $file_name w]
  foreach {key value} $figures {
    puts $file "$key $value"
    puts [format "%s: %-24s %s" $label $key $value]
  }
  close $file
}

# Count the violations in a router report
proc router_violations {file_name} {
  set file [open $file_name]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
