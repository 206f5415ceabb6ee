# Parent constraints, scan shift

# Block derate
# The timing views are written without OCV derates, as a block model usually
# is, so the parent derates the arcs of each block like those of any other
# cell. The figures are the blocks' own, which derate cell and net delays on
# clock and data paths alike, and every arc of a view holds both. A cell delay
# derate leaves the view's setup and hold checks as they are.
set_timing_derate -early -cell_delay 0.95 [get_cells {u_c1 u_c2 u_c3}]
set_timing_derate -late -cell_delay 1.05 [get_cells {u_c1 u_c2 u_c3}]

# Each block has its own ports and test clock, named with its prefix.
foreach {prefix instance} {c1_ u_c1 c2_ u_c2 c3_ u_c3} {

    # Test clock
    create_clock -name ${prefix}test_clk -period 10000 [get_ports ${prefix}test_clk]
    set_clock_uncertainty -setup 300 [get_clocks ${prefix}test_clk]
    set_clock_uncertainty -hold 8 [get_clocks ${prefix}test_clk]
    set_propagated_clock [get_clocks ${prefix}test_clk]

    # Port drive and load
    set inputs [get_ports ${prefix}* -filter "direction == input"]
    set outputs [get_ports ${prefix}* -filter "direction == output"]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
    set_load 5 $outputs

    # Tester side
    # The tester's edge is taken at the block's clock pin plus the view's
    # insertion, derated by 5% early and late like the block's own. The parent
    # script defines view_insertion and reads soc_arrival back.
    set test_edge [list -clock ${prefix}test_clk -reference_pin [get_pins $instance/test_clk]]
    set test_insertion [view_insertion $instance test_clk]
    set test_early [expr {0.95 * $test_insertion}]
    set test_late [expr {1.05 * $test_insertion}]
    set soc_arrival(${prefix}test_clk) [list $test_early $test_late]

    # Every port but the test clock
    set data_in [lsearch -all -inline -not -exact $inputs [get_ports ${prefix}test_clk]]
    set_input_delay {*}$test_edge -max [expr {5000 + $test_late}] $data_in
    set_input_delay {*}$test_edge -min $test_early $data_in
    set_output_delay {*}$test_edge -max [expr {5000 - $test_early}] $outputs
    set_output_delay {*}$test_edge -min [expr {-$test_late}] $outputs
}
