# Detailed route

source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] summary.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_modes
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $::env(REPORT_DIR)

# Route on the tracks
detailed_route -output_drc $::env(REPORT_DIR)/detail_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Save the routes before extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)

# Time the routed design
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_DIR)/detail_route.spef
read_spef $::env(REPORT_DIR)/detail_route.spef
write_summary $::env(REPORT_DIR)/routed_summary.txt "Detailed route" \
  [router_violations $::env(REPORT_DIR)/detail_route_drc.rpt]
