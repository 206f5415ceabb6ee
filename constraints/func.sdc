# Batis-DUC functional constraints

# Mode
# Select the functional clock into every domain and keep the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]
# Hold every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

# Clocks
create_clock -name core_clk -period 904.2 [get_ports core_clk]
set_clock_uncertainty -setup 27.2 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period 8138 [get_ports lane${lane}_clk]
}
set_clock_uncertainty -setup 244.2 [get_clocks lane*_clk]
set_clock_uncertainty -hold 8 [get_clocks lane*_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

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
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Through bus
set_input_delay {*}$core_edge -max 450 [get_ports thru_in*]
set_input_delay {*}$core_edge -min 0 [get_ports thru_in*]
set_output_delay {*}$core_edge -max 450 [get_ports thru_out*]
set_output_delay {*}$core_edge -min 0 [get_ports thru_out*]

# Carrier stream
set carrier_in [get_ports {s_carrier_tdata* s_carrier_tvalid s_carrier_tlast}]
set_input_delay {*}$core_edge -max 360 $carrier_in
set_input_delay {*}$core_edge -min 0 $carrier_in
set_output_delay {*}$core_edge -max 360 [get_ports s_carrier_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_carrier_tready]

# DAC stream
set_input_delay {*}$core_edge -max 410 [get_ports m_dac_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_dac_tready]
set_output_delay {*}$core_edge -max 410 [get_ports {m_dac_tdata* m_dac_tvalid}]
set_output_delay {*}$core_edge -min 0 [get_ports {m_dac_tdata* m_dac_tvalid}]

# SYSREF
set_input_delay {*}$core_edge -max 400 [get_ports sysref]
set_input_delay {*}$core_edge -min 0 [get_ports sysref]

# Core reset and test ports
# test_clk and the mode ports are held or unused in this mode but still get the core budget.
set core_control [get_ports {core_rst_n test_clk test_mode scan_en}]
set_input_delay {*}$core_edge -max 452.1 $core_control
set_input_delay {*}$core_edge -min 0 $core_control

# Lanes
# Lane data is timed from the lane clock at its pin, not from the mean arrival at the registers.
foreach lane {0 1 2 3} {
    set_input_delay -clock lane${lane}_clk -max 2850 [get_ports lane${lane}_data*]
    set_input_delay -clock lane${lane}_clk -min 400 [get_ports lane${lane}_data*]
    set lane_edge [at_mean_arrival lane${lane}_clk]
    set_input_delay {*}$lane_edge -max 4069 [get_ports lane${lane}_rst_n]
    set_input_delay {*}$lane_edge -min 0 [get_ports lane${lane}_rst_n]
}

# Ring
set ring_edge [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_data* ring_node_id*}]
set_input_delay {*}$ring_edge -max 5000 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 5000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan ports
# Chains 0 to 14 run in the core domain, 15 to 18 in lanes 0 to 3 and 19 in the ring domain.
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain < 15} {
        set edge $core_edge
        set budget 452.1
    } elseif {$chain < 19} {
        set edge [at_mean_arrival lane[expr {$chain - 15}]_clk]
        set budget 4069
    } else {
        set edge $ring_edge
        set budget 5000
    }
    set_input_delay {*}$edge -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# Clock domain crossings
# Each crossing is bounded to 0.9 ns from launch to the first synchronizer stage, clock latency aside, and its hold check
# is removed because the two clocks are asynchronous. Gray pointers and handshake flags change one bit at a time and
# FIFO words are stable from their write until the write pointer has crossed, so only the bound matters.
proc fifo_crossing {fifo write_clock read_clock} {
    set write_pointer [get_cells $fifo.write_gray_q*]
    set read_pointer [get_cells $fifo.read_gray_q*]
    set write_flags [get_cells "$fifo.u_write_handshake.flag_q* $fifo.u_write_handshake.acknowledge_q*"]
    set read_flags [get_cells "$fifo.u_read_handshake.flag_q* $fifo.u_read_handshake.acknowledge_q*"]

    # Bound the write pointer into the read clock
    set_max_delay 900 -ignore_clock_latency -from $write_pointer -to [get_cells $fifo.u_write_gray_sync.stage_q*]
    # The write pointer is asynchronous to the read clock, so it has no hold check.
    set_false_path -hold -from $write_pointer -to [get_cells $fifo.u_write_gray_sync.stage_q*]

    # Bound the read pointer into the write clock
    set_max_delay 900 -ignore_clock_latency -from $read_pointer -to [get_cells $fifo.u_read_gray_sync.stage_q*]
    # The read pointer is asynchronous to the write clock, so it has no hold check.
    set_false_path -hold -from $read_pointer -to [get_cells $fifo.u_read_gray_sync.stage_q*]

    # Bound the write side's reset handshake into the read clock
    set_max_delay 900 -ignore_clock_latency -from $write_flags -to [get_cells $fifo.u_write_status_sync.stage_q*]
    # The handshake flags are asynchronous to the read clock, so they have no hold check.
    set_false_path -hold -from $write_flags -to [get_cells $fifo.u_write_status_sync.stage_q*]

    # Bound the read side's reset handshake into the write clock
    set_max_delay 900 -ignore_clock_latency -from $read_flags -to [get_cells $fifo.u_read_status_sync.stage_q*]
    # The handshake flags are asynchronous to the write clock, so they have no hold check.
    set_false_path -hold -from $read_flags -to [get_cells $fifo.u_read_status_sync.stage_q*]

    # Bound each side's registered reset into the other side's clock
    set write_reset [get_cells $fifo.u_write_handshake.reset_q*]
    set read_reset [get_cells $fifo.u_read_handshake.reset_q*]
    set_max_delay 900 -ignore_clock_latency -from $write_reset -to [get_cells $fifo.u_write_reset_state_sync.stage_q*]
    set_max_delay 900 -ignore_clock_latency -from $read_reset -to [get_cells $fifo.u_read_reset_state_sync.stage_q*]
    # Each registered reset is asynchronous to the other side's clock, so it has no hold check.
    set_false_path -hold -from $write_reset -to [get_cells $fifo.u_write_reset_state_sync.stage_q*]
    set_false_path -hold -from $read_reset -to [get_cells $fifo.u_read_reset_state_sync.stage_q*]

    # Bound the stored words into the read clock
    set_max_delay 900 -ignore_clock_latency -from [get_cells $fifo.storage_q*] -to [get_clocks $read_clock]
    # A word is read only after the write pointer has crossed, so its hold check toward the read clock is void.
    set_false_path -hold -from [get_cells $fifo.storage_q*] -to [get_clocks $read_clock]
}

# Level synchronizers take a signal of another clock into their first stage.
proc level_crossing {sync from_clock} {
    # Bound the level into the synchronizer
    set_max_delay 900 -ignore_clock_latency -from [get_clocks $from_clock] -to [get_cells $sync.stage_q*]
    # The level is asynchronous to the synchronizer's clock, so it has no hold check.
    set_false_path -hold -from [get_clocks $from_clock] -to [get_cells $sync.stage_q*]
}

# Lane FIFOs, status into the core and resynchronization requests out of it
# The two-carrier top holds the block as its one instance, u_duc.
foreach lane {0 1 2 3} {
    fifo_crossing u_duc.g_lane\[$lane\].u_lane_fifo lane${lane}_clk core_clk
    level_crossing u_duc.g_lane\[$lane\].u_status_sync lane${lane}_clk
    level_crossing u_duc.g_lane\[$lane\].u_resync_sync core_clk
}

# Ring request and reply FIFOs
fifo_crossing u_duc.u_request_fifo ring_clk core_clk
fifo_crossing u_duc.u_reply_fifo core_clk ring_clk
