# Timing ECO on the routed design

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

# Time the design on its extracted wires
read_spef $::env(ECO_SPEF)
report_scenes "ECO: before"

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

# Repair the last violations by sizing and buffering
# Fill comes out first to leave room, and only new and resized cells may
# move when the rows are legalized again.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set_dont_use $::env(REPAIR_LAST_CELLS)

# Free the hold delay cells for this repair only
# A delay cell gives about twice a BUFx4's delay for the same area, so a hold
# fix takes fewer cells. DONT_USE_CELLS bars them again right after.
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_use $::env(REPAIR_LAST_CELLS)
set_dont_use $::env(DONT_USE_CELLS)

set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 1] == [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $changed] instances new or resized"

# Unroute every net whose pins changed or moved
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![info exists pins_before($name)] || $pins_before($name) != [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![info exists before($inst_name)] || [lindex $before($inst_name) 0] != [$inst getLocation]
          || [lindex $before($inst_name) 1] != [[$inst getMaster] getName]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "ECO: $unrouted nets unrouted"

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
