# Spare cells

# Default the settings until the Makefile passes them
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

set spare_db [ord::get_db]
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_prefix $::env(SPARE_PREFIX)
lassign $::env(SPARE_TIE_CELLS) low_cell high_cell

# List the cells of one group, ties first
set group_masters {}
foreach cell [concat $low_cell $high_cell] {
  lappend group_masters [$spare_db findMaster $cell]
}
foreach {cell count} $::env(SPARE_CELLS) {
  for {set index 0} {$index < $count} {incr index} {
    lappend group_masters [$spare_db findMaster $cell]
  }
}
# Space the cells by the placement padding, which the placement check holds
# fixed cells to as well
set site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]
set spare_gap [expr {2 * $::env(CELL_PAD_IN_SITES) * $site_width}]
set group_width [expr {-$spare_gap}]
foreach master $group_masters {
  if {$master == "NULL"} {
    error "Spare cells: a cell of SPARE_CELLS or SPARE_TIE_CELLS is not in the libraries"
  }
  incr group_width [expr {[$master getWidth] + $spare_gap}]
}

# Collect the fixed cells and region boxes that a group must not overlap
# The spares may not sit in the through-bus stage regions, which hold only
# their own registers. The corridor's fence for the ring-side registers takes
# them, so that the rows under the through bus keep a group within reach.
set blocked {}
foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set region_boxes {}
foreach region [$spare_block getRegions] {
  if {![string match thru_stage_* [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Return the first free start at or beside x in a row, or "" if none
proc free_start {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set spans {}
  if {[dict exists $::blocked [$box yMin]]} {
    set spans [dict get $::blocked [$box yMin]]
  }
  foreach area $::region_boxes {
    lassign $area x0 y0 x1 y1
    if {[$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend spans [list $x0 $x1]
    }
  }
  for {set step 0} {$step < 100} {incr step} {
    foreach start [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      if {$start < [$box xMin] || $start + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach span $spans {
        if {$start - $::spare_gap < [lindex $span 1] && [lindex $span 0] < $start + $width + $::spare_gap} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $start
      }
    }
  }
  return ""
}

# Place a group at each grid point
# A point that falls on a memory or its halo moves to the nearest row that
# has room, which keeps every row point within reach of a group.
set core [$spare_block getCoreArea]
lassign $::env(SPARE_GRID) columns rows_count
set column_pitch [expr {double([$core dx]) / $columns}]
set row_pitch [expr {double([$core dy]) / $rows_count}]
set spare_count 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row_index 0} {$row_index < $rows_count} {incr row_index} {
    set target_x [expr {[$core xMin] + ($column + 0.5) * $column_pitch}]
    set target_y [expr {[$core yMin] + ($row_index + 0.5) * $row_pitch}]

    # Find the nearest free span
    set best ""
    set best_distance 0
    foreach row [$spare_block getRows] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      if {[$box dx] < $group_width} {
        continue
      }
      set x [expr {round($target_x - $group_width / 2.0)}]
      set x [expr {min(max($x, [$box xMin]), [$box xMax] - $group_width)}]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      set start [free_start $row $x $group_width]
      if {$start == ""} {
        continue
      }
      set distance [expr {hypot($start + $group_width / 2.0 - $target_x, ([$box yMin] + [$box yMax]) / 2.0 - $target_y)}]
      if {$best == "" || $distance < $best_distance} {
        set best [list $row $start]
        set best_distance $distance
      }
    }
    if {$best == ""} {
      error "Spare cells: no room for group $column $row_index"
    }
    lassign $best row x

    # Create the ties and the cells, fixed on the row
    set group ${spare_prefix}${column}_${row_index}
    set y [[$row getBBox] yMin]
    set low_net [odb::dbNet_create $spare_block ${group}_low]
    set cells {}
    set counts {}
    foreach master $group_masters {
      set kind [string tolower [lindex [split [$master getName] _] 0]]
      dict incr counts $kind
      set inst [odb::dbInst_create $spare_block $master ${group}_${kind}_[expr {[dict get $counts $kind] - 1}]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [expr {[$master getWidth] + $spare_gap}]
      lappend cells $inst
    }
    [[lindex $cells 0] getFirstOutput] connect $low_net

    # Tie every input low and leave the outputs open
    # The flops stay free of dont_touch, which the clock tree builder refuses
    # on a register.
    foreach inst [lrange $cells 2 end] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low_net
        }
      }
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    [lindex $cells 0] setDoNotTouch 1
    [lindex $cells 1] setDoNotTouch 1
    $low_net setDoNotTouch 1
    incr spare_count [llength $cells]
    puts [format "Spare cells: %s at (%.2f, %.2f), %.2f um from its grid point" $group \
      [expr {double([lindex [[lindex $cells 0] getLocation] 0]) / $spare_dbu}] \
      [expr {double($y) / $spare_dbu}] [expr {$best_distance / $spare_dbu}]]
  }
}
puts "Spare cells: $spare_count cells in [expr {$columns * $rows_count}] groups"
