# NCO mutant proof

MUTANT_PROOF_DIR ?= $(BUILD_DIR)/mutant_proof
MUTANT_PROOF_TIMEOUT ?= 600
# Mutant 30 was drawn from release 1.1, so the proof reads that release's NCO
# and carrier path (commit 78f5d9c, the last to change nco.sv before the
# clock gating of release 1.2).
MUTANT_PROOF_REVISION ?= 78f5d9c
mutant_proof_source = --rtl rtl $(if $(MUTANT_PROOF_REVISION),--revision $(MUTANT_PROOF_REVISION))

# Build the miter for a mutant text and run proof tasks: mutant, tasks
mutant_proof_run = rm -rf $(MUTANT_PROOF_DIR)/$(1) && \
  python3 checks/mutant_proof/prepare.py $(mutant_proof_source) --mutant tests/cases/mutants/$(1) \
    --out $(MUTANT_PROOF_DIR)/$(1) && \
  echo "Mutant proof: running $(2) on $(1), at most $(MUTANT_PROOF_TIMEOUT) s" && \
  if (cd $(MUTANT_PROOF_DIR)/$(1) && timeout $(MUTANT_PROOF_TIMEOUT) sby -f carrier_nco.sby $(2) > sby.log 2>&1); \
    then echo "Mutant proof: sby exit 0 on $(1)"; else echo "Mutant proof: sby exit $$? on $(1)"; fi

# Read a task's verdict: mutant, task
mutant_proof_status = $$(cat $(MUTANT_PROOF_DIR)/$(1)/carrier_nco_$(2)/status 2>/dev/null | cut -d' ' -f1)

.PHONY: mutant-proof mutant-proof-bad
mutant-proof: mutant-proof-bad
	@$(call mutant_proof_run,nco_hold,prove cover)
	@prove=$(call mutant_proof_status,nco_hold,prove); cover=$(call mutant_proof_status,nco_hold,cover); \
	echo "Mutant proof: nco_hold prove $${prove:-none}, cover $${cover:-none}"; \
	grep -h "summary: " $(MUTANT_PROOF_DIR)/nco_hold/sby.log | grep -v "Elapsed"; \
	test "$$prove" = PASS -a "$$cover" = PASS || { echo "Mutant proof: FAIL, nco_hold is not proved"; exit 1; }
	@echo "Mutant proof: PASS, nco_hold (mutant 30) changes no output of the carrier path's NCO"

# Invert a frequency bit that the phase uses, which must give a counterexample
mutant-proof-bad:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@echo "Check: the mutant proof must fail on nco_load22"
	@$(call mutant_proof_run,nco_load22,prove outputs)
	@prove=$(call mutant_proof_status,nco_load22,prove); outputs=$(call mutant_proof_status,nco_load22,outputs); \
	echo "Mutant proof: nco_load22 prove $${prove:-none}, outputs $${outputs:-none}"; \
	grep -h "failed assertion" $(MUTANT_PROOF_DIR)/nco_load22/sby.log; \
	test "$$prove" = FAIL -a "$$outputs" = FAIL \
	  -a -f $(MUTANT_PROOF_DIR)/nco_load22/carrier_nco_outputs/engine_0/trace.vcd || \
	  { echo "Mutant proof: FAIL, nco_load22 gave no counterexample"; exit 1; }
	@echo "Mutant proof: nco_load22 fails as it must"
