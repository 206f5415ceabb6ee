# Timing scenes

# Read the slow and fast views
# The macros have one view, which serves both corners.
set slow_libraries $::env(SLOW_LIB_FILES)
set fast_libraries $::env(FAST_LIB_FILES)
foreach file [lsort -unique [concat $slow_libraries $fast_libraries]] {
  read_liberty $file
}
set_dont_use $::env(DONT_USE_CELLS)

# Read both modes and time each at both corners
proc read_modes {} {
  read_sdc -mode func $::env(PNR_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {![info exists ::scenes_defined]} {
    define_scene func_ss -mode func -liberty $::slow_libraries
    define_scene func_ff -mode func -liberty $::fast_libraries
    define_scene shift_ss -mode shift -liberty $::slow_libraries
    define_scene shift_ff -mode shift -liberty $::fast_libraries
    set ::scenes_defined 1
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# Print setup and hold slack of every scene
proc report_scenes {{label Timing}} {
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    puts [format "%s %-8s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}
