# Timing repair on the clock trees

source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] repair_record.tcl]
read_db $::env(INPUT_DB)

# Read the constraints again
# With the trees built, every port budget counts from the mean clock arrival
# at its registers.
set ::clock_tree_built 1
read_modes
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES) -right $::env(CELL_PAD_IN_SITES)
estimate_parasitics -placement
report_scenes "Clock repair: before"

# Repair slew and load
repair_design

# Repair setup
start_setup_record clock_repair
set before [instance_masters]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(SETUP_REPAIR_ARGS)
record_setup_repair clock_repair $before

# Repair hold at both corners in both modes, without SLVT
set_dont_use $::env(REPAIR_LAST_CELLS)

# Free the hold delay cells for this repair only
# A delay cell gives about twice a BUFx4's delay for the same area, so a hold
# fix takes fewer cells. DONT_USE_CELLS bars them again right after.
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_use $::env(REPAIR_LAST_CELLS)
set_dont_use $::env(DONT_USE_CELLS)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_scenes "Clock repair: after"

write_db $::env(OUTPUT_DB)
