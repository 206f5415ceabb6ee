# Testbench runs on faulty copies of the RTL

# Each target copies the sources, makes one fault with sed and runs a bench
# on the copy, which must fail with the expected text. A build that fails, a
# run that passes or a run that fails for another reason fails the target.
# Give BENCH_CHECK_DIR to choose the output folder.
BENCH_CHECK_DIR ?= $(BUILD_ROOT)/bench
BENCH_CHECK_TIMEOUT ?= 1800
BENCH_CHECK_JOBS ?= 4
BENCH_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
BENCH_DEFINES = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)"))["bench"].get("defines") or {}; \
  print(" ".join(f"-D{k}={v}" for k, v in d.items()))')

# Copy the RTL into a fresh folder: folder
bench_copy = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(BENCH_RTL_FILES) $(1)/rtl/

# Build the testbench on a copy, as the sign-off bench check does: folder
bench_build = timeout $(BENCH_CHECK_TIMEOUT) verilator --cc --main --exe --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    --Mdir $(1)/obj --prefix Vbench --top-module batis_duc_tb -o bench $(BENCH_DEFINES) \
    tb/unit/ring_cell_models.sv $(MACRO_MODELS) $(addprefix $(1)/rtl/,$(notdir $(BENCH_RTL_FILES))) \
    tb/batis_duc_tb.sv > $(1)/build.out 2>&1 && \
  timeout $(BENCH_CHECK_TIMEOUT) $(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(BENCH_CHECK_JOBS) \
    OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> $(1)/build.out 2>&1 || \
  { tail -n 20 $(1)/build.out; echo "FAIL: the testbench did not build on $(1)"; exit 1; }

# Run one test on a built copy, which must fail with a text: folder, plusargs, text
define bench_expect_failure
	@echo "Check $(notdir $(1)): $(2) must fail on the faulty copy"
	@timeout $(BENCH_CHECK_TIMEOUT) $(1)/obj/bench +verilator+seed+1 $(2) +period_ns=0.9042 > $(1)/run.out 2>&1 || true
	@if grep -q "^BENCH PASS" $(1)/run.out; then echo "FAIL: $(2) passed on the faulty copy"; exit 1; fi
	@grep -m 1 "BENCH FAIL" $(1)/run.out | grep -qF '$(3)' || { \
	  echo "FAIL: $(2) failed for another reason: $$(grep -m 1 'BENCH FAIL' $(1)/run.out || tail -n 1 $(1)/run.out)"; exit 1; }
	@echo "Check $(notdir $(1)): the faulty copy gave $$(grep -m 1 'BENCH FAIL' $(1)/run.out)"
endef

# Loop controller that judges a disabled carrier, and one that steps it. The
# loop run disables the last carrier built, so the expected texts follow the
# design file's block: carrier 1 at two carriers, carrier 2 at three.
BENCH_CARRIERS = $(shell python3 -c 'import json; print({"batis_duc_2c": 2, "batis_duc_3c": 3}.get(json.load(open("$(DESIGN_FILE)"))["top"], 1))')
BENCH_ALONE = $(shell echo $$(($(BENCH_CARRIERS) - 1)))
BENCH_OTHERS = $(shell python3 -c 'print(format((1 << ($(BENCH_CARRIERS) - 1)) - 1, "03b"))')
LOOP_JUDGE_DIR = $(BENCH_CHECK_DIR)/loop_judges_disabled
LOOP_STEP_DIR = $(BENCH_CHECK_DIR)/loop_steps_disabled

.PHONY: bench-loop-bad bench-loop-bad-judge bench-loop-bad-step
bench-loop-bad: bench-loop-bad-judge bench-loop-bad-step

bench-loop-bad-judge:
	@$(call bench_copy,$(LOOP_JUDGE_DIR))
	sed -i 's/results_q\[carrier_q\] <= enable_entry\[carrier_q\] && fails;/results_q[carrier_q] <= fails;/' \
	  $(LOOP_JUDGE_DIR)/rtl/loop_ctrl.sv
	@! cmp -s rtl/loop_ctrl.sv $(LOOP_JUDGE_DIR)/rtl/loop_ctrl.sv
	@$(call bench_build,$(LOOP_JUDGE_DIR))
	$(call bench_expect_failure,$(LOOP_JUDGE_DIR),+test=loop,with carriers $(BENCH_OTHERS) enabled)

bench-loop-bad-step:
	@$(call bench_copy,$(LOOP_STEP_DIR))
	sed -i -e 's/assign judged_changed = enable_entry\[carrier_q\] && /assign judged_changed = /' \
	  -e 's/if (!carrier_enable\[carrier\]) begin/if (1'"'"'b0) begin/' $(LOOP_STEP_DIR)/rtl/loop_ctrl.sv
	@test $$(diff rtl/loop_ctrl.sv $(LOOP_STEP_DIR)/rtl/loop_ctrl.sv | grep -c '^>') = 2
	@$(call bench_build,$(LOOP_STEP_DIR))
	$(call bench_expect_failure,$(LOOP_STEP_DIR),+test=loop,FILTER $(BENCH_ALONE) after average)

# Ring node that does not fail a request still waiting to enter the core at a
# core reset, where the specification asks for error 2. The request is never
# answered. Only the 24 core resets of the reset_core run reach a request at
# that point, and the run stops there with no reply to a read of ID.
RESET_CORE_DIR = $(BENCH_CHECK_DIR)/node_keeps_waiting

.PHONY: bench-reset-core-bad
bench-reset-core-bad:
	@$(call bench_copy,$(RESET_CORE_DIR))
	sed -i -e 's/^\( *\)entry_state_q\[index\] <= ENTRY_FAILED;/\1if (entry_state_q[index] != ENTRY_WAITING) entry_state_q[index] <= ENTRY_FAILED;/' \
	  -e "/if (core_down)$$/{n;s/waiting_q <= 3'd0;/waiting_q <= waiting_q;/}" $(RESET_CORE_DIR)/rtl/ring_node.sv
	@test $$(diff rtl/ring_node.sv $(RESET_CORE_DIR)/rtl/ring_node.sv | grep -c '^>') = 2
	@$(call bench_build,$(RESET_CORE_DIR))
	$(call bench_expect_failure,$(RESET_CORE_DIR),+test=reset_core,no reply to ring request 680000000000)

# FFT with the delay 2 macro gate held open, which changes no output and no
# bank value, so only the unit bench's clock tick check can see it
FFT_GATE_DIR = $(BENCH_CHECK_DIR)/fft_delay2_gate_open

.PHONY: bench-fft-gate-bad
bench-fft-gate-bad:
	@rm -rf $(FFT_GATE_DIR) && mkdir -p $(FFT_GATE_DIR) && cp -r rtl tb model tests $(FFT_GATE_DIR)/
	sed -i 's/\.enable      (reset || delay2_read || delay2_write),/.enable      (1'"'"'b1),/' $(FFT_GATE_DIR)/rtl/fft512.sv
	@! cmp -s rtl/fft512.sv $(FFT_GATE_DIR)/rtl/fft512.sv
	@echo "Check fft_delay2_gate_open: fft512_test.py must fail on the faulty copy"
	@if timeout $(BENCH_CHECK_TIMEOUT) python3 $(FFT_GATE_DIR)/tb/unit/fft512_test.py --build $(FFT_GATE_DIR)/build \
	    --jobs $(BENCH_CHECK_JOBS) > $(FFT_GATE_DIR)/run.out 2>&1; then \
	  echo "FAIL: fft512_test.py passed the faulty copy"; exit 1; fi
	@grep -q "fft512_test: 0 of 3 runs passed" $(FFT_GATE_DIR)/run.out || { \
	  echo "FAIL: not every run failed: $$(tail -n 1 $(FFT_GATE_DIR)/run.out)"; exit 1; }
	@! grep "FAIL [a-z]" $(FFT_GATE_DIR)/run.out | grep -v "FAIL ticks: delay 2 macro clock" | grep . || { \
	  echo "FAIL: fft512_test.py failed for another reason"; exit 1; }
	@echo "Check fft_delay2_gate_open: the faulty copy gave $$(grep -m 1 'FAIL ticks' $(FFT_GATE_DIR)/run.out | sed 's/^ *//')"

# Estimator whose accumulator low word gate leaves out the estimator's
# enable. On the stopped estimator the gate then reloads an unchanged word,
# so only the unit bench's clock tick check can see it. The overrun run stops
# at its assertion before any average is formed, so it is left out.
WELCH_GATE_DIR = $(BENCH_CHECK_DIR)/welch_low_gate_ignores_enable
WELCH_GATE_RUNS = basic hold saturation settle settle_edge settle_late break disable disable_live

.PHONY: bench-welch-gate-bad
bench-welch-gate-bad:
	@rm -rf $(WELCH_GATE_DIR) && mkdir -p $(WELCH_GATE_DIR) && cp -r rtl tb model tests $(WELCH_GATE_DIR)/
	sed -i 's/(reset || (clock_enable && power_valid_q && !power_index_q\[0\]))/(reset || (power_valid_q \&\& !power_index_q[0]))/' \
	  $(WELCH_GATE_DIR)/rtl/power_accumulator.sv
	@test $$(diff rtl/power_accumulator.sv $(WELCH_GATE_DIR)/rtl/power_accumulator.sv | grep -c '^>') = 1
	@grep -qF '.enable      (reset || (power_valid_q && !power_index_q[0])),' $(WELCH_GATE_DIR)/rtl/power_accumulator.sv
	@echo "Check welch_low_gate_ignores_enable: welch_test.py must fail on the faulty copy"
	@if timeout $(BENCH_CHECK_TIMEOUT) python3 $(WELCH_GATE_DIR)/tb/unit/welch_test.py --build $(WELCH_GATE_DIR)/build \
	    --jobs $(BENCH_CHECK_JOBS) $(WELCH_GATE_RUNS) > $(WELCH_GATE_DIR)/run.out 2>&1; then \
	  echo "FAIL: welch_test.py passed the faulty copy"; exit 1; fi
	@grep -q "welch_test: 0 of $(words $(WELCH_GATE_RUNS)) runs passed" $(WELCH_GATE_DIR)/run.out || { \
	  echo "FAIL: not every run failed: $$(tail -n 1 $(WELCH_GATE_DIR)/run.out)"; exit 1; }
	@awk '/^welch_test: run /{ runs++ } /FAIL ticks: accumulator low word clock ticked/{ seen[runs] = 1 } \
	  END { for (run in seen) caught++; exit !(runs == $(words $(WELCH_GATE_RUNS)) && caught == runs) }' \
	  $(WELCH_GATE_DIR)/run.out || { echo "FAIL: a run failed without the low word tick error"; exit 1; }
	@! grep FAIL $(WELCH_GATE_DIR)/run.out | grep -v -e '^  FAIL$$' -e '^  BENCH FAIL$$' \
	  -e 'FAIL ticks: accumulator low word clock ticked' | grep . || { \
	  echo "FAIL: welch_test.py failed for another reason"; exit 1; }
	@echo "Check welch_low_gate_ignores_enable: the faulty copy gave $$(grep -m 1 'FAIL ticks' $(WELCH_GATE_DIR)/run.out | sed 's/^ *//')"

# Estimator whose bank 1 macro gate has its test enable tied high, so the
# macro is clocked on every edge in functional mode. It changes no output,
# since the macro does nothing on an edge without an access, so only the unit
# bench's macro clock check can see it. The overrun run is left out, because
# its assertion alone decides it.
WELCH_BANK_GATE_DIR = $(BENCH_CHECK_DIR)/welch_bank1_gate_test_enable_high
WELCH_BANK_GATE_RUNS = $(WELCH_GATE_RUNS)
WELCH_BANK_GATE_FAIL = FAIL ticks: bank 1 macro clock ticked 1 times where its access was 0

.PHONY: bench-welch-bank-gate-bad
bench-welch-bank-gate-bad:
	@rm -rf $(WELCH_BANK_GATE_DIR) && mkdir -p $(WELCH_BANK_GATE_DIR) && cp -r rtl tb model tests $(WELCH_BANK_GATE_DIR)/
	sed -i '/clock_gate u_bank1_clock_gate (/,/\.clk_gated/s/\.test_enable (scan_en),/.test_enable (1'"'"'b1),/' \
	  $(WELCH_BANK_GATE_DIR)/rtl/welch.sv
	@test $$(diff rtl/welch.sv $(WELCH_BANK_GATE_DIR)/rtl/welch.sv | grep -c '^>') = 1
	@grep -A 3 'clock_gate u_bank1_clock_gate (' $(WELCH_BANK_GATE_DIR)/rtl/welch.sv | grep -qF ".test_enable (1'b1),"
	@echo "Check welch_bank1_gate_test_enable_high: welch_test.py must fail on the faulty copy"
	@if timeout $(BENCH_CHECK_TIMEOUT) python3 $(WELCH_BANK_GATE_DIR)/tb/unit/welch_test.py --build $(WELCH_BANK_GATE_DIR)/build \
	    --jobs $(BENCH_CHECK_JOBS) $(WELCH_BANK_GATE_RUNS) > $(WELCH_BANK_GATE_DIR)/run.out 2>&1; then \
	  echo "FAIL: welch_test.py passed the faulty copy"; exit 1; fi
	@grep -q "welch_test: 0 of $(words $(WELCH_BANK_GATE_RUNS)) runs passed" $(WELCH_BANK_GATE_DIR)/run.out || { \
	  echo "FAIL: not every run failed: $$(tail -n 1 $(WELCH_BANK_GATE_DIR)/run.out)"; exit 1; }
	@awk '/^welch_test: run /{ runs++ } index($$0, "$(WELCH_BANK_GATE_FAIL) "){ seen[runs] = 1 } \
	  END { for (run in seen) caught++; exit !(runs == $(words $(WELCH_BANK_GATE_RUNS)) && caught == runs) }' \
	  $(WELCH_BANK_GATE_DIR)/run.out || { echo "FAIL: a run failed without the bank 1 macro tick error"; exit 1; }
	@! grep FAIL $(WELCH_BANK_GATE_DIR)/run.out | grep -v -e '^  FAIL$$' -e '^  BENCH FAIL$$' \
	  -e '$(WELCH_BANK_GATE_FAIL) ' | grep . || { \
	  echo "FAIL: welch_test.py failed for another reason"; exit 1; }
	@echo "Check welch_bank1_gate_test_enable_high: the faulty copy gave $$(grep -m 1 'FAIL ticks' $(WELCH_BANK_GATE_DIR)/run.out | sed 's/^ *//')"

# Crossing FIFO whose word gates take the write side's reset, and one whose
# gates leave out the word select. A storage word gate takes no reset term
# (design review A1). The runner also runs the decoder and lane benches on the
# copy, and only its FIFO runs are judged. Each must fail first at the copy's
# own word clock check. Later lines may only be read data errors, which is
# where the faulty storage shows at the read side.
FIFO_RESET_DIR = $(BENCH_CHECK_DIR)/fifo_word_gate_takes_reset
FIFO_SELECT_DIR = $(BENCH_CHECK_DIR)/fifo_word_gate_without_select
FIFO_READ_ERRORS = ^FIFO FAIL|^FAIL readback: word |Assertion failed in fifo_tb: word [0-9]+ (follows|read after) |Verilog \$$stop$$

# Run the FIFO unit bench on a copy, where every run must fail first with a text: folder, text
# The runner works from the copy's root, so its build folder is given whole.
define fifo_expect_failure
	@echo "Check $(notdir $(1)): every FIFO run of lane_run_tests.sh must fail on the faulty copy"
	@BUILD_DIR=$(abspath $(1))/build JOBS=$(BENCH_CHECK_JOBS) timeout $(BENCH_CHECK_TIMEOUT) \
	  bash $(1)/tb/unit/lane_run_tests.sh > $(1)/run.out 2>&1 || true
	@runs=$$(grep -c '^unit: running fifo' $(1)/run.out); \
	  failed=$$(grep -c '^unit: fifo .* FAILED, see' $(1)/run.out); \
	  test "$$runs" -gt 0 && test "$$failed" = "$$runs" || { \
	  echo "FAIL: $$failed of $$runs FIFO runs failed on the faulty copy"; exit 1; }
	@for log in $(1)/build/fifo/run*.log; do \
	  grep -m 1 -E 'FAIL|Error' $$log | grep -qF '$(2)' || { \
	    echo "FAIL: $$(basename $$log) failed first for another reason: $$(grep -m 1 -E 'FAIL|Error' $$log)"; exit 1; }; \
	  ! grep -E 'FAIL|Error' $$log | grep -vF '$(2)' | grep -vE '$(FIFO_READ_ERRORS)' | grep . || { \
	    echo "FAIL: $$(basename $$log) also failed for another reason"; exit 1; }; \
	done
	@echo "Check $(notdir $(1)): $$(grep -c '^unit: running fifo' $(1)/run.out) FIFO runs failed first at the word" \
	  "clock check, such as $$(grep -m 1 -hF '$(2)' $(1)/build/fifo/run*.log | head -n 1)"
	@echo "Check $(notdir $(1)): $$(grep -l '^FAIL readback: word' $(1)/build/fifo/run*.log | wc -l) of them also" \
	  "failed a readback, such as $$(grep -m 1 -h '^FAIL readback: word' $(1)/build/fifo/run*.log | head -n 1)"
endef

.PHONY: bench-fifo-gate-bad bench-fifo-gate-bad-reset bench-fifo-gate-bad-select
bench-fifo-gate-bad: bench-fifo-gate-bad-reset bench-fifo-gate-bad-select

bench-fifo-gate-bad-reset:
	@rm -rf $(FIFO_RESET_DIR) && mkdir -p $(FIFO_RESET_DIR) && cp -r rtl tb model tests $(FIFO_RESET_DIR)/
	sed -i 's/^\( *\.enable *(\)write_accept \&\& /\1write_reset || write_accept \&\& /' $(FIFO_RESET_DIR)/rtl/async_fifo.sv
	@test $$(diff rtl/async_fifo.sv $(FIFO_RESET_DIR)/rtl/async_fifo.sv | grep -c '^>') = 1
	@grep -qF ".enable      (write_reset || write_accept && write_binary_q[DEPTH_LOG2-1:0] == DEPTH_LOG2'(word))," \
	  $(FIFO_RESET_DIR)/rtl/async_fifo.sv
	$(call fifo_expect_failure,$(FIFO_RESET_DIR),FAIL reset: word)

bench-fifo-gate-bad-select:
	@rm -rf $(FIFO_SELECT_DIR) && mkdir -p $(FIFO_SELECT_DIR) && cp -r rtl tb model tests $(FIFO_SELECT_DIR)/
	sed -i "s/^\( *\.enable *(\)write_accept && write_binary_q\[DEPTH_LOG2-1:0\] == DEPTH_LOG2'(word)),/\1write_accept),/" \
	  $(FIFO_SELECT_DIR)/rtl/async_fifo.sv
	@test $$(diff rtl/async_fifo.sv $(FIFO_SELECT_DIR)/rtl/async_fifo.sv | grep -c '^>') = 1
	@grep -qF ".enable      (write_accept)," $(FIFO_SELECT_DIR)/rtl/async_fifo.sv
	$(call fifo_expect_failure,$(FIFO_SELECT_DIR),FAIL ticks: word)

# Carrier path whose last phase gate leaves out the path's open term. While
# the path is closed the gate then reloads an unchanged gain, so no output
# changes and only the chain bench's clock tick check can see it.
CARRIER_GATE_DIR = $(abspath $(BENCH_CHECK_DIR)/carrier_last_phase_gate_ignores_path)

.PHONY: bench-carrier-gate-bad
bench-carrier-gate-bad:
	@rm -rf $(CARRIER_GATE_DIR) && mkdir -p $(CARRIER_GATE_DIR) && cp -r rtl $(CARRIER_GATE_DIR)/
	sed -i 's/\.enable     (reset || (path_open \&\& last_phase_q)),/.enable     (reset || last_phase_q),/' \
	  $(CARRIER_GATE_DIR)/rtl/carrier_path.sv
	@test $$(diff rtl/carrier_path.sv $(CARRIER_GATE_DIR)/rtl/carrier_path.sv | grep -c '^>') = 1
	@grep -qF '.enable     (reset || last_phase_q),' $(CARRIER_GATE_DIR)/rtl/carrier_path.sv
	@echo "Check carrier_last_phase_gate_ignores_path: the chain test must fail on the faulty copy"
	@if RTL_DIR=$(CARRIER_GATE_DIR)/rtl ONLY=chain BUILD_DIR=$(CARRIER_GATE_DIR)/build JOBS=$(BENCH_CHECK_JOBS) \
	    timeout $(BENCH_CHECK_TIMEOUT) bash tb/unit/carrier_run_tests.sh > $(CARRIER_GATE_DIR)/run.out 2>&1; then \
	  echo "FAIL: the chain test passed the faulty copy"; exit 1; fi
	@grep -q "tick errors$$" $(CARRIER_GATE_DIR)/build/chain/run.log || { \
	  echo "FAIL: the chain test did not run to its end: $$(tail -n 1 $(CARRIER_GATE_DIR)/run.out)"; exit 1; }
	@awk '/FAIL ticks: path [0-9] last phase clock ticked 1 times where its load was 0 /{ next } \
	  /gates checked at every edge/{ ticks = $$(NF - 2) } /FAIL with [0-9]+ errors$$/{ total = $$(NF - 1); next } \
	  /FAIL/{ other++ } END { exit !(ticks > 0 && total == ticks && other == 0) }' \
	  $(CARRIER_GATE_DIR)/build/chain/run.log || { \
	  echo "FAIL: the chain test failed for another reason: $$(grep -m 1 FAIL $(CARRIER_GATE_DIR)/build/chain/run.log)"; \
	  exit 1; }
	@echo "Check carrier_last_phase_gate_ignores_path: the faulty copy gave" \
	  "$$(grep -m 1 'FAIL ticks' $(CARRIER_GATE_DIR)/build/chain/run.log | sed 's/^carrier_chain_tb: //')"

# Register file whose reply gate is held open. The reply register then
# reloads between replies, but every reply leaves from a value loaded at its
# own edge, so no output changes and only the ring path bench's clock tick
# check can see it.
RING_GATE_DIR = $(abspath $(BENCH_CHECK_DIR)/ring_reply_gate_open)

.PHONY: bench-ring-gate-bad
bench-ring-gate-bad:
	@rm -rf $(RING_GATE_DIR) && mkdir -p $(RING_GATE_DIR) && cp -r rtl tb $(RING_GATE_DIR)/
	sed -i 's/\.enable     (reset || reply_load),/.enable     (1'"'"'b1),/' $(RING_GATE_DIR)/rtl/regfile.sv
	@test $$(diff rtl/regfile.sv $(RING_GATE_DIR)/rtl/regfile.sv | grep -c '^>') = 1
	@grep -qF ".enable     (1'b1)," $(RING_GATE_DIR)/rtl/regfile.sv
	@echo "Check ring_reply_gate_open: the ring path test must fail on the faulty copy"
	@if ONLY=ring_path BUILD_DIR=$(RING_GATE_DIR)/build JOBS=$(BENCH_CHECK_JOBS) \
	    timeout $(BENCH_CHECK_TIMEOUT) bash $(RING_GATE_DIR)/tb/unit/ring_run_tests.sh > $(RING_GATE_DIR)/run.out 2>&1; then \
	  echo "FAIL: the ring path test passed the faulty copy"; exit 1; fi
	@grep -q "tick errors$$" $(RING_GATE_DIR)/build/ring_path/run.log || { \
	  echo "FAIL: the ring path test did not run to its end: $$(tail -n 1 $(RING_GATE_DIR)/run.out)"; exit 1; }
	@awk '/^FAIL ticks: reply register clock ticked 1 times where its load was 0 /{ next } \
	  /gates checked at every edge/{ ticks = $$(NF - 2) } /^BENCH FAIL: [0-9]+ errors$$/{ total = $$3; next } \
	  /FAIL/{ other++ } END { exit !(ticks > 0 && total == ticks && other == 0) }' \
	  $(RING_GATE_DIR)/build/ring_path/run.log || { \
	  echo "FAIL: the ring path test failed for another reason: $$(grep -m 1 FAIL $(RING_GATE_DIR)/build/ring_path/run.log)"; \
	  exit 1; }
	@echo "Check ring_reply_gate_open: the faulty copy gave" \
	  "$$(grep -m 1 'FAIL ticks' $(RING_GATE_DIR)/build/ring_path/run.log)"

# Ingress that never drops a last beat held across a core reset, and one that
# keeps dropping after the first complete instant (design review T1). Only
# the three-carrier ingress test is run on each copy, since the rule changes
# nothing at one and two carriers. Each must fail first at its directed case,
# and every later line must be a framing error of the same kind.
INGRESS_NO_DROP_DIR = $(abspath $(BENCH_CHECK_DIR)/ingress_never_drops_held_beat)
INGRESS_KEEPS_DIR = $(abspath $(BENCH_CHECK_DIR)/ingress_keeps_dropping)

# Run the three-carrier ingress test on a copy: folder, first failure, pattern of the other failures
define ingress_expect_failure
	@echo "Check $(notdir $(1)): the three-carrier ingress test must fail on the faulty copy"
	@if RTL_DIR=$(1)/rtl ONLY='^ingress_3$$' BUILD_DIR=$(1)/build JOBS=$(BENCH_CHECK_JOBS) \
	    timeout $(BENCH_CHECK_TIMEOUT) bash tb/unit/carrier_run_tests.sh > $(1)/run.out 2>&1; then \
	  echo "FAIL: the ingress test passed the faulty copy"; exit 1; fi
	@grep -q "last beats dropped after a reset$$" $(1)/build/ingress_3/run.log || { \
	  echo "FAIL: the ingress test did not run to its end: $$(tail -n 1 $(1)/run.out)"; exit 1; }
	@grep -m 1 "FAIL" $(1)/build/ingress_3/run.log | grep -qF '$(2)' || { \
	  echo "FAIL: the ingress test failed first for another reason: $$(grep -m 1 FAIL $(1)/build/ingress_3/run.log)"; \
	  exit 1; }
	@! grep "FAIL" $(1)/build/ingress_3/run.log | grep -v -E 'FAIL with [0-9]+ errors$$' \
	  | grep -v -E '$(3)' | grep . || { echo "FAIL: the ingress test also failed for another reason"; exit 1; }
	@echo "Check $(notdir $(1)): the faulty copy gave $$(grep -m 1 FAIL $(1)/build/ingress_3/run.log | sed 's/^carrier_ingress_tb: //')"
endef

.PHONY: bench-ingress-align-bad bench-ingress-align-bad-drop bench-ingress-align-bad-keep
bench-ingress-align-bad: bench-ingress-align-bad-drop bench-ingress-align-bad-keep

bench-ingress-align-bad-drop:
	@rm -rf $(INGRESS_NO_DROP_DIR) && mkdir -p $(INGRESS_NO_DROP_DIR) && cp -r rtl $(INGRESS_NO_DROP_DIR)/
	sed -i 's/assign aligning = aligning_q;/assign aligning = 1'"'"'b0;/' $(INGRESS_NO_DROP_DIR)/rtl/carrier_ingress.sv
	@test $$(diff rtl/carrier_ingress.sv $(INGRESS_NO_DROP_DIR)/rtl/carrier_ingress.sv | grep -c '^>') = 1
	$(call ingress_expect_failure,$(INGRESS_NO_DROP_DIR),FAIL framing pulse 1 on the held last beat taken after the reset,framing pulse (1 on the .*expected 0|on a last beat dropped after reset))

bench-ingress-align-bad-keep:
	@rm -rf $(INGRESS_KEEPS_DIR) && mkdir -p $(INGRESS_KEEPS_DIR) && cp -r rtl $(INGRESS_KEEPS_DIR)/
	sed -i 's/aligning_q <= 1'"'"'b0;/aligning_q <= 1'"'"'b1;/' $(INGRESS_KEEPS_DIR)/rtl/carrier_ingress.sv
	@test $$(diff rtl/carrier_ingress.sv $(INGRESS_KEEPS_DIR)/rtl/carrier_ingress.sv | grep -c '^>') = 1
	$(call ingress_expect_failure,$(INGRESS_KEEPS_DIR),FAIL framing pulse 0 on the last beat in place of beat 0 after a complete instant,(framing pulse 0 on the .*expected 1|missing framing pulse))

# Workload run whose carrier source offers an instant every 36 cycles once
# the throughput window opens (+carrier_half_rate). The RTL is unchanged. The
# cadence counts complete instants, so the run must stop at the bench's own
# cadence check before the starved instants reach the DAC stream.
CADENCE_DIR = $(abspath $(BENCH_CHECK_DIR)/carrier_half_rate)

.PHONY: bench-cadence-bad
bench-cadence-bad:
	@$(call bench_copy,$(CADENCE_DIR))
	@$(call bench_build,$(CADENCE_DIR))
	$(call bench_expect_failure,$(CADENCE_DIR),+test=workload +carrier_half_rate,carrier input slower than its cadence)

# Carrier ingress that flags a last beat in place of beat 0 before the first
# complete instant after a core reset, as release 1.5's did. At three
# carriers the reset_core run holds beat 1 across a core reset, and the
# ingress must drop it without carrier_framing.
HELD_BEAT_DIR = $(abspath $(BENCH_CHECK_DIR)/ingress_flags_held_beat)

.PHONY: bench-held-beat-bad
bench-held-beat-bad:
	@$(call bench_copy,$(HELD_BEAT_DIR))
	sed -i 's/ \&\& !(aligning \&\& s_carrier_tlast);/;/' $(HELD_BEAT_DIR)/rtl/carrier_ingress.sv
	@test $$(diff rtl/carrier_ingress.sv $(HELD_BEAT_DIR)/rtl/carrier_ingress.sv | grep -c '^>') = 1
	@$(call bench_build,$(HELD_BEAT_DIR))
	$(call bench_expect_failure,$(HELD_BEAT_DIR),+test=reset_core,carrier flags after the beat held across the reset)

# Lane alignment that keeps the buffer of a lane out of data state, as in
# release 1.6. A link that comes back without a lane reset then finds a
# multiframe start of the old link at the buffer head, and the lane error
# run must stop at the first release of its relink case.
RELINK_DIR = $(abspath $(BENCH_CHECK_DIR)/lane_buffer_kept_out_of_data)

.PHONY: bench-relink-bad
bench-relink-bad:
	@$(call bench_copy,$(RELINK_DIR))
	sed -i 's/&& (!head_start_q\[lane\] || head_full_q\[lane\] || !lane_ok_q\[lane\]);/\&\& (!head_start_q[lane] || head_full_q[lane]);/' \
	  $(RELINK_DIR)/rtl/lane_align.sv
	@test $$(diff rtl/lane_align.sv $(RELINK_DIR)/rtl/lane_align.sv | grep -c '^>') = 1
	@grep -qF '&& (!head_start_q[lane] || head_full_q[lane]);' $(RELINK_DIR)/rtl/lane_align.sv
	@$(call bench_build,$(RELINK_DIR))
	$(call bench_expect_failure,$(RELINK_DIR),+test=lane_errors,relink after lane resync: RELEASE_SAMPLE)
