# Take back setup repair where the slack allows

source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] repair_record.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_modes
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES) -right $::env(CELL_PAD_IN_SITES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Route again on the gcell grid
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORT_DIR)/size_back_congestion.rpt
estimate_parasitics -global_routing
report_scenes "Size back: before"

# Read what setup repair changed, stage by stage
# A cell keeps the master that it had before the first repair that touched
# it. Cells that a repair inserted have none.
set original [dict create]
set inserted [dict create]
foreach stage {detail_place clock_repair global_route} {
  set path [file join $::env(REPORT_DIR) setup_repair_$stage.txt]
  if {![file readable $path]} {
    puts "Size back: FAIL the setup repair record $path is missing"
    exit 1
  }
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line == ""} {
      continue
    }
    if {[llength $line] < 4} {
      puts "Size back: FAIL cannot read '$line' in $path"
      exit 1
    }
    lassign $line label change name from
    switch $change {
      inserted {
        if {![dict exists $original $name]} {
          dict set inserted $name $label
        }
      }
      resized {
        if {![dict exists $original $name] && ![dict exists $inserted $name]} {
          dict set original $name $from
        }
      }
      removed {}
      default {
        puts "Size back: FAIL unknown change '$change' in $path"
        exit 1
      }
    }
  }
  close $file
}
puts "Size back: [dict size $original] cells resized and [dict size $inserted] buffers inserted by setup repair"

# Find the worst setup slack through an instance's outputs, over both modes
# Each path counts against 10% of its own capture clock's period.
proc instance_margin {inst} {
  set margin INF
  foreach mode {func shift} {
    set_mode $mode
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
      foreach path $paths {
        set clock [get_property $path endpoint_clock]
        if {$clock == ""} {
          continue
        }
        set left [expr {[get_property $path slack] - 0.1 * [get_property $clock period]}]
        if {$margin == "INF" || $left < $margin} {
          set margin $left
        }
      }
    }
  }
  set_mode func
  return $margin
}

# Never touch hold cells, port buffers, clock cells, spares or untimed cells
set keep {^(hold[0-9]+|input[0-9]+|output[0-9]+|clkbuf_|clkload|spare_|.*_port_buffer$)}

# Take back each resized cell, biggest area first, and keep the change only
# while every path through it still has its margin
set resized_back 0
set resized_kept 0
set vt_back 0
set area_back 0.0
set candidates {}
dict for {name from} $original {
  set inst [$block findInst $name]
  if {$inst == "NULL" || [regexp $keep $name]} {
    continue
  }
  set master [$inst getMaster]
  set old [$db findMaster $from]
  if {$old == "NULL" || [$master getName] == $from} {
    continue
  }
  set gain [expr {([$master getWidth] - [$old getWidth]) * [$master getHeight] / 1e6}]
  if {$gain >= 0} {
    lappend candidates [list $name $from $gain]
  }
}
set tried 0
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
  lassign $candidate name from gain
  if {[incr tried] % 2000 == 0} {
    puts "Size back: $tried of [llength $candidates] resized cells tried"
  }
  set inst [$block findInst $name]
  set now [[$inst getMaster] getName]
  set margin [instance_margin $inst]
  if {$margin == "INF" || $margin < 0} {
    incr resized_kept
    continue
  }
  replace_cell $inst $from
  set margin [instance_margin $inst]
  if {$margin != "INF" && $margin < 0} {
    replace_cell $inst $now
    incr resized_kept
    continue
  }
  if {$gain > 0} {
    incr resized_back
    set area_back [expr {$area_back + $gain}]
  } else {
    incr vt_back
  }
}
puts [format "Size back: %d cells sized down and %d swapped back to their threshold voltage, %d kept" \
  $resized_back $vt_back $resized_kept]

# Take back inserted buffers one by one
# A removed buffer goes back in, with its master, loads and place, when the
# cell that now drives its loads loses its margin.
set buffers_back 0
set buffers_kept 0
foreach name [lsort [dict keys $inserted]] {
  set inst [$block findInst $name]
  if {$inst == "NULL" || [regexp $keep $name] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set out_net [[$inst findITerm Y] getNet]
  set driver [[[$inst getFirstInput] getNet] getFirstOutput]
  if {$out_net == "NULL" || $driver == "NULL" || [llength [$out_net getBTerms]] > 0} {
    continue
  }
  set margin [instance_margin $inst]
  if {$margin == "INF" || $margin < 0} {
    incr buffers_kept
    continue
  }
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set loads [lmap iterm [$out_net getITerms] {
    expr {[$iterm getInst] == $inst ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
  }]
  set driver_inst [$driver getInst]
  remove_buffers $name
  set margin [instance_margin $driver_inst]
  if {$margin != "INF" && $margin < 0} {
    insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    incr buffers_kept
    continue
  }
  incr buffers_back
}
puts "Size back: $buffers_back inserted buffers removed, $buffers_kept kept"
puts [format "Size back: %.2f um2 of cell area taken back by sizing" $area_back]
set taken_back [instance_masters]

# Repair slew and load, then hold, in both modes at both corners
global_route -start_incremental
repair_design
set_dont_use $::env(REPAIR_LAST_CELLS)
unset_dont_use $::env(HOLD_DELAY_CELLS)
source $::env(GLOBAL_ROUTE_HOLD_TCL)
repair_design -slew_margin 10
source $::env(GLOBAL_ROUTE_HOLD_TCL)
unset_dont_use $::env(REPAIR_LAST_CELLS)
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup where a take-back left a path short
# Only the failing paths' cells change, and they count as put back.
estimate_parasitics -global_routing
set worst [expr {min([sta::worst_slack -max -scene func_ss], [sta::worst_slack -max -scene shift_ss])}]
puts [format "Size back: worst setup slack at SS after the take-back %.1f ps" $worst]
if {$worst < 0} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(SETUP_REPAIR_ARGS)
}

# Count what the repairs put back
set put_back 0
set added 0
dict for {name master} [instance_masters] {
  if {![dict exists $taken_back $name]} {
    incr added
  } elseif {[dict get $taken_back $name] != $master} {
    incr put_back
  }
}
puts "Size back: repair put back $put_back resized cells and added $added cells"

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/size_back_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_scenes "Size back: after"

write_db $::env(OUTPUT_DB)
