# Constraints of one mode on the routed design

# Read the routed design at SS
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)

# Read the committed file on the built trees
# Each port budget then counts from a register clock pin near the mean
# arrival, which the written file names.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Write the constraints as read
write_sdc $::env(VIEW_SDC)
puts "Constraints: wrote $::env(VIEW_SDC)"
