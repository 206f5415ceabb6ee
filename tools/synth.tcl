# Batis-DUC synthesis

set top $::env(TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read libraries
read_liberty {*}$::env(SYNTH_LIBS)

# Keep barred cells, scan flops and clock gates out of mapping
# The platform bars the xp and x1p sizes. DFFHQx4 has no scan twin, so the later scan swap could not replace it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# Read the design
# A top with its carrier count fixed inside, such as the two-carrier block, takes no parameter.
set parameters {}
if {$::env(NUM_CARRIERS) ne ""} {
    lappend parameters -G NUM_CARRIERS=$::env(NUM_CARRIERS)
}
read_slang -top $top {*}$parameters {*}$::env(RTL_FILES)

# Keep unit borders for a count by unit
if {$::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP)
}

# Keep every register of the text under its own name
# Registers that are constant or equal from reset on would else be merged, which the RTL equivalence check cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Count port delays from the clock edge at the registers
# The port budgets follow the mean clock arrival once the tree is built, so the tree must not be charged against them.
set_clock_latency 0 [all_clocks]

# Leave the reset ports untimed
# Synthesis applies case analysis at the port alone and does not carry it through logic, so the test-mode path from
# the reset ports around their synchronizers, which test_mode 0 closes, would else be timed and set the clock.
set_false_path -from [get_ports {core_rst_n lane*_rst_n ring_rst_n}]

# Add a late derate of 5% on top of the constraints' own
# Synthesis builds each path just fast enough, so this leaves room for what placement loses.
set_layout_estimate -figures {derate 0.05}

# Map and size
synthesize -stages $out/stages

# Write netlist and reports
write_netlist $out/$top.synth.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_cell_usage > $out/cells_by_module.rpt
report_checks -path_count 20 > $out/timing.rpt
report_estimate -path_count 4 > $out/estimate.rpt
write_register_record $out/registers.tsv
