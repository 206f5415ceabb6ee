# Fill and final views

source [file join [file dirname [info script]] platform.tcl]
read_db $::env(INPUT_DB)

# Fill every gap in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the views
write_db $::env(OUTPUT_DB)
write_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(FINAL_NETLIST)

# Extract the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FINAL_SPEF)
