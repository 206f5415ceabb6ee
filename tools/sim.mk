# Simulator

# Run a testbench top in four states: RTL, and netlists with kit cells and no timing
sim_rtl = poppy sim --timescale 1ns/1ps --top $(1)
sim_gates = poppy sim --timescale 1ns/10ps -nospecify --top $(1)
