# Functional ECO on the routed design

source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] summary.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_modes
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES) -right $::env(CELL_PAD_IN_SITES)
file mkdir $::env(REPORT_DIR)

set block [ord::get_db_block]

# Record each instance's place and cell, and each net's pins
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Apply the patch
# Fill comes out first to leave room for the new cells.
remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH_TCL)
global_connect

# Start each new cell at the middle of the placed cells that it joins
# Cells that join only new cells wait for a later pass.
set added {}
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} {
    lappend added $inst
  }
}
set waiting $added
while {[llength $waiting] > 0} {
  set left {}
  set located {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour != $inst && ([info exists before([$neighbour getName])] || [info exists placed([$neighbour getName])])} {
          set location [$neighbour getLocation]
          incr sum_x [lindex $location 0]
          incr sum_y [lindex $location 1]
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend left $inst
    } else {
      lappend located [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  if {[llength $located] == 0} {
    error "ECO: [[lindex $left 0] getName] joins no placed cell"
  }
  foreach item $located {
    lassign $item inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set placed([$inst getName]) 1
  }
  set waiting $left
}

# Legalize the new cells with every start cell locked
set held {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $added] cells placed"

# List the nets whose pins changed or moved
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) != [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![info exists before($inst_name)] || [lindex $before($inst_name) 0] != [[$iterm getInst] getLocation]
          || [lindex $before($inst_name) 1] != [[[$iterm getInst] getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
puts "ECO: [llength $touched] nets touched"

# Repair hold and slew on the touched nets only
# Every other net and every start cell is held, so that the repair can only
# buffer the touched nets and size the new cells.
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 1
}
foreach net $touched {
  $net setDoNotTouch 0
}
estimate_parasitics -placement
report_scenes "ECO: patched"
repair_design
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Legalize what the repair added, still with every start cell locked
set held {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Unroute every net whose pins changed or moved
set unrouted 0
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) != [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![info exists before($inst_name)] || [lindex $before($inst_name) 0] != [[$iterm getInst] getLocation]
          || [lindex $before($inst_name) 1] != [[[$iterm getInst] getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend rerouted $name
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
}
puts "ECO: [llength $rerouted] nets to route, $unrouted of them unrouted"
set handle [open $::env(REPORT_DIR)/eco_nets.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle

# Route the changes
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Fill and write the final views
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(OUTPUT_DB)
write_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(FINAL_NETLIST)

# Time the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FINAL_SPEF)
read_spef $::env(FINAL_SPEF)
write_summary $::env(REPORT_DIR)/eco_summary.txt "ECO" [router_violations $::env(REPORT_DIR)/eco_drc.rpt]
