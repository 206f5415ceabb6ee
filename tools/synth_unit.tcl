# Unit timing synthesis

set unit $::env(UNIT)
set period $::env(UNIT_PERIOD)
set out $::env(UNIT_DIR)
set_thread_count $::env(THREADS)

# Read libraries and the design
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
read_slang -top $unit {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design

# Clock every clock port at the unit period
# Ports carry no delays, so only register-to-register and macro paths are timed.
set clocks [get_ports -quiet *clk*]
if {![llength $clocks]} {
    puts stderr "no clock port in $unit"
    exit 3
}
foreach port $clocks {
    set name [get_full_name $port]
    create_clock -name $name -period $period $port
}
set_clock_uncertainty -setup [expr {0.03 * $period}] [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -late -cell_delay 1.10 [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]

# Map, then report the worst paths
# The speed goal shows how far the unit could go past its period, which the default goal trades for area.
synthesize -goal $::env(UNIT_GOAL)
report_results > $out/results.rpt
report_checks -path_count 10 > $out/timing.rpt
report_cell_usage -flat > $out/cells.rpt
write_register_record $out/registers.tsv
