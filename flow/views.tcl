# Timing view of one mode and corner

# Read one corner's libraries only
# With several corners loaded, every view would get the slow clock-to-output.
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)

# Read the mode's constraints on the built trees
# The copy has no set_driving_cell, because the model would count the driver
# of each clock port into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Report the slack that the view stands for
puts [format "View %s: setup WNS %.1f ps, hold WNS %.1f ps" $::env(VIEW_NAME) \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the view
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
puts "View $::env(VIEW_NAME): wrote $::env(VIEW_LIB)"
