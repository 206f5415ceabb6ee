# Parent constraints, functional mode

# Block derate
# The timing views are written without OCV derates, as a block model usually
# is, so the parent derates the arcs of each block like those of any other
# cell. The figures are the blocks' own, which derate cell and net delays on
# clock and data paths alike, and every arc of a view holds both. A cell delay
# derate leaves the view's setup and hold checks as they are.
set_timing_derate -early -cell_delay 0.95 [get_cells {u_c1 u_c2 u_c3}]
set_timing_derate -late -cell_delay 1.05 [get_cells {u_c1 u_c2 u_c3}]

# Each block has its own ports and clocks, named with its prefix.
foreach {prefix instance} {c1_ u_c1 c2_ u_c2 c3_ u_c3} {

    # Clocks
    create_clock -name ${prefix}core_clk -period 904.2 [get_ports ${prefix}core_clk]
    set_clock_uncertainty -setup 27.2 [get_clocks ${prefix}core_clk]
    set_clock_uncertainty -hold 8 [get_clocks ${prefix}core_clk]

    foreach lane {0 1 2 3} {
        create_clock -name ${prefix}lane${lane}_clk -period 8138 [get_ports ${prefix}lane${lane}_clk]
    }
    set_clock_uncertainty -setup 244.2 [get_clocks ${prefix}lane*_clk]
    set_clock_uncertainty -hold 8 [get_clocks ${prefix}lane*_clk]

    create_clock -name ${prefix}ring_clk -period 10000 [get_ports ${prefix}ring_clk]
    set_clock_uncertainty -setup 300 [get_clocks ${prefix}ring_clk]
    set_clock_uncertainty -hold 8 [get_clocks ${prefix}ring_clk]

    set_propagated_clock [get_clocks ${prefix}*]

    # Port drive and load
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports ${prefix}* -filter "direction == input"]
    set_load 5 [get_ports ${prefix}* -filter "direction == output"]

    # SoC registers
    # The SoC's trees are balanced to the block's, so its registers see each
    # clock at the block's clock pin plus the view's insertion, derated by 5%
    # early and late like the block's own. A reference pin counts from the pin
    # alone, so every budget below adds that insertion. The parent script
    # defines view_insertion and reads soc_arrival back for its comparison.
    set soc_early 0.95
    set soc_late 1.05
    set core_edge [list -clock ${prefix}core_clk -reference_pin [get_pins $instance/core_clk]]
    set core_insertion [view_insertion $instance core_clk]
    set core_early [expr {$soc_early * $core_insertion}]
    set core_late [expr {$soc_late * $core_insertion}]
    set soc_arrival(${prefix}core_clk) [list $core_early $core_late]
    set ring_edge [list -clock ${prefix}ring_clk -reference_pin [get_pins $instance/ring_clk]]
    set ring_insertion [view_insertion $instance ring_clk]
    set ring_early [expr {$soc_early * $ring_insertion}]
    set ring_late [expr {$soc_late * $ring_insertion}]
    set soc_arrival(${prefix}ring_clk) [list $ring_early $ring_late]

    # Through bus
    set_input_delay {*}$core_edge -max [expr {450 + $core_late}] [get_ports ${prefix}thru_in*]
    set_input_delay {*}$core_edge -min $core_early [get_ports ${prefix}thru_in*]
    set_output_delay {*}$core_edge -max [expr {450 - $core_early}] [get_ports ${prefix}thru_out*]
    set_output_delay {*}$core_edge -min [expr {-$core_late}] [get_ports ${prefix}thru_out*]

    # Carrier stream
    set carrier_in [get_ports [list ${prefix}s_carrier_tdata* ${prefix}s_carrier_tvalid ${prefix}s_carrier_tlast]]
    set_input_delay {*}$core_edge -max [expr {360 + $core_late}] $carrier_in
    set_input_delay {*}$core_edge -min $core_early $carrier_in
    set_output_delay {*}$core_edge -max [expr {360 - $core_early}] [get_ports ${prefix}s_carrier_tready]
    set_output_delay {*}$core_edge -min [expr {-$core_late}] [get_ports ${prefix}s_carrier_tready]

    # DAC stream
    set dac_out [get_ports [list ${prefix}m_dac_tdata* ${prefix}m_dac_tvalid]]
    set_input_delay {*}$core_edge -max [expr {410 + $core_late}] [get_ports ${prefix}m_dac_tready]
    set_input_delay {*}$core_edge -min $core_early [get_ports ${prefix}m_dac_tready]
    set_output_delay {*}$core_edge -max [expr {410 - $core_early}] $dac_out
    set_output_delay {*}$core_edge -min [expr {-$core_late}] $dac_out

    # SYSREF
    set_input_delay {*}$core_edge -max [expr {400 + $core_late}] [get_ports ${prefix}sysref]
    set_input_delay {*}$core_edge -min $core_early [get_ports ${prefix}sysref]

    # Lanes
    # Lane data counts from its lane clock at the block's pin, with no insertion.
    foreach lane {0 1 2 3} {
        set_input_delay -clock ${prefix}lane${lane}_clk -max 2850 [get_ports ${prefix}lane${lane}_data*]
        set_input_delay -clock ${prefix}lane${lane}_clk -min 400 [get_ports ${prefix}lane${lane}_data*]
    }

    # Ring
    set ring_in [get_ports [list ${prefix}ring_rst_n ${prefix}ring_in_valid ${prefix}ring_in_data* ${prefix}ring_node_id*]]
    set_input_delay {*}$ring_edge -max [expr {5000 + $ring_late}] $ring_in
    set_input_delay {*}$ring_edge -min $ring_early $ring_in
    set ring_out [get_ports [list ${prefix}ring_out_valid ${prefix}ring_out_data*]]
    set_output_delay {*}$ring_edge -max [expr {5000 - $ring_early}] $ring_out
    set_output_delay {*}$ring_edge -min [expr {-$ring_late}] $ring_out
}
