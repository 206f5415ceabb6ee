# Simulator

# Run a testbench top in four states: RTL, and netlists with kit cells and no timing
# The benches take the block under test from DUT_MODULE.
sim_rtl = poppy sim --timescale 1ns/1ps -D DUT_MODULE=$(TOP) --top $(1)
sim_gates = poppy sim --timescale 1ns/10ps -nospecify -D DUT_MODULE=$(TOP) --top $(1)

# Start every cell flop from a random state drawn from seed $(2), as a netlist
# that has registers without reset needs. From an unknown start the cell
# models carry those registers' unknown values past select logic that the RTL
# resolves.
sim_gates_random = poppy sim --timescale 1ns/10ps -nospecify -initreg random:$(2) -D DUT_MODULE=$(TOP) --top $(1)

# Pin a run to a thread count
sim_threads = --threads $(1) --build-threads $(1)
