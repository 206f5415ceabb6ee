# Parent constraints, scan shift

# Test clock
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]
set_propagated_clock [all_clocks]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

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
