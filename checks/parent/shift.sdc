# Parent constraints, scan shift

# Test clock
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]
set_propagated_clock [all_clocks]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Block derate
# The timing views are written without OCV derates, as a block model usually
# is, so the parent derates the arcs of u_duc like those of any other cell. The
# figures are the block's own, which derates cell and net delays on clock and
# data paths alike, and every arc of the view holds both. A cell delay derate
# leaves the view's setup and hold checks as they are.
set_timing_derate -early -cell_delay 0.95 [get_cells u_duc]
set_timing_derate -late -cell_delay 1.05 [get_cells u_duc]

# Tester side
# The tester's edge is taken at the block's clock pin plus the view's
# insertion, derated by 5% early and late like the block's own. The parent
# script defines view_insertion and reads soc_arrival back.
set test_edge [list -clock test_clk -reference_pin [get_pins u_duc/test_clk]]
set test_insertion [view_insertion test_clk]
set test_early [expr {0.95 * $test_insertion}]
set test_late [expr {1.05 * $test_insertion}]
set soc_arrival(test_clk) [list $test_early $test_late]

# Every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$test_edge -max [expr {5000 + $test_late}] $inputs
set_input_delay {*}$test_edge -min $test_early $inputs
set_output_delay {*}$test_edge -max [expr {5000 - $test_early}] [all_outputs]
set_output_delay {*}$test_edge -min [expr {-$test_late}] [all_outputs]
