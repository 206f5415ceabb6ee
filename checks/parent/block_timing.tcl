# Block timing at its ports

# Read the routed netlist and its parasitics at one corner
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(BLOCK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(BLOCK_SPEF)

# Read the mode's constraints on the built trees
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Write the setup and hold slack of every port
source [file join [file dirname [info script]] interfaces.tcl]
set mode $::env(PARENT_MODE)
set corner $::env(PARENT_CORNER)
lassign [write_slacks $::env(BLOCK_SLACKS) $mode $corner] count constrained
puts "Block: $mode $corner, $constrained of $count ports constrained in setup and hold"

# Print the worst slack of each interface
dict for {name pair} [interface_worst [read_slacks $::env(BLOCK_SLACKS)]] {
  puts [format "Block: %-5s %-6s %-14s setup %9s hold %9s" $mode $corner $name {*}$pair]
}
puts "Block: $mode $corner written to $::env(BLOCK_SLACKS)"
