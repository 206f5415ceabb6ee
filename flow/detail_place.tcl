# Detailed placement and repair

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] repair_record.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(PNR_SDC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES) -right $::env(CELL_PAD_IN_SITES)

# Repair slew, load and fanout in RVT and LVT
set_dont_use $::env(REPAIR_LAST_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup in RVT and LVT
start_setup_record detail_place
estimate_parasitics -placement
set before [instance_masters]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(SETUP_REPAIR_ARGS)
record_setup_repair detail_place_rvt_lvt $before
detailed_placement

# Repair what is left with SLVT as well
# Freeing SLVT frees its weak and fractional drives too, so those are barred again.
unset_dont_use $::env(REPAIR_LAST_CELLS)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set before [instance_masters]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(SETUP_REPAIR_ARGS)
record_setup_repair detail_place_slvt $before
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $::env(OUTPUT_DB)
