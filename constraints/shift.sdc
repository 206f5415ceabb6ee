# Batis-DUC scan shift constraints

# Mode
# Select test_clk into every domain and bypass the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Hold every scan flop in shift and open every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset port inactive while it shifts. In test mode the reset ports bypass their synchronizers
# and gate the stream outputs within the cycle, a path that could never fit 5 ns in and 5 ns out.
set_case_analysis 1 [get_ports {core_rst_n lane*_rst_n ring_rst_n}]

# Test clock
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have a typical view only, so they carry twice the cell derate.
set macro_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every port is timed on test_clk in shift, the functional clock ports included, which the muxes leave unused.
source /opt/signoff/sdc.tcl
set test_edge [at_mean_arrival test_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$test_edge -max 5000 $inputs
set_input_delay {*}$test_edge -min 0 $inputs
set_output_delay {*}$test_edge -max 5000 [all_outputs]
set_output_delay {*}$test_edge -min 0 [all_outputs]
