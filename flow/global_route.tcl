# Global route and repair

source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] repair_record.tcl]

# Find the hold repair hook
# GLOBAL_ROUTE_HOLD_TCL may name a script that gives the hold repair the layout
# tool's own options. A file that cannot be read stops the stage at once.
set hold_hook ""
if {[info exists ::env(GLOBAL_ROUTE_HOLD_TCL)] && $::env(GLOBAL_ROUTE_HOLD_TCL) != ""} {
  set hold_hook $::env(GLOBAL_ROUTE_HOLD_TCL)
  if {![file isfile $hold_hook] || ![file readable $hold_hook]} {
    puts "Global route: FAIL GLOBAL_ROUTE_HOLD_TCL names $hold_hook, which is missing or unreadable"
    exit 1
  }
  puts "Global route: hold repair from $hold_hook"
}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_modes
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES) -right $::env(CELL_PAD_IN_SITES)
file mkdir $::env(REPORT_DIR)

# Route on the gcell grid
# Any overflow stops the stage, since detailed routing would not close it.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORT_DIR)/global_route_congestion.rpt
estimate_parasitics -global_routing
report_scenes "Global route: before"

# Repair on the global routes
global_route -start_incremental
repair_design
start_setup_record global_route
set before [instance_masters]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(SETUP_REPAIR_ARGS)
record_setup_repair global_route $before
set_dont_use $::env(REPAIR_LAST_CELLS)

# Free the hold delay cells for this repair only
# A delay cell gives about twice a BUFx4's delay for the same area, so a hold
# fix takes fewer cells. DONT_USE_CELLS bars them again right after.
unset_dont_use $::env(HOLD_DELAY_CELLS)
if {$hold_hook == ""} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
} else {
  source $hold_hook
}

# Repair the slew of the new hold cells, then their hold again
# A weak delay cell that drives the write data of both accumulator banks
# broke the slew limit by up to 104 ps at sign-off, since the slew repair
# above ran before it was inserted.
repair_design -slew_margin 10
if {$hold_hook == ""} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
} else {
  source $hold_hook
}
unset_dont_use $::env(REPAIR_LAST_CELLS)
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/global_route_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_scenes "Global route: after"

write_db $::env(OUTPUT_DB)
