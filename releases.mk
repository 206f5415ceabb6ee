# Earlier releases

# Release 1.5, the two-carrier block at its frozen outline, rebuilt from its
# landed commit in a clone of its own with that commit's Makefile and
# configuration. The commit differs from the one of the release run only in
# documents, checks and the sizing stage script, whose rebuilt DEF is byte for
# byte the release build's. Its own Makefile lays it out in build/2c of its
# copy. Its sign-off also rebuilds release 1.3 inside the same copy, for the
# parent-level check.
R15_COMMIT := d34361ac0b040268af165df5a9585841a10acd57
R15_THREADS ?= $(THREADS)
R15_DIR := $(BUILD_ROOT)/release-1.5
R15_SOURCE := $(R15_DIR)/source
R15_BUILD := $(R15_SOURCE)/build
R15_DEF := $(R15_BUILD)/2c/pnr/final.def
R15_VIEWS := $(R15_BUILD)/2c/views
R15_BAD_DEF := $(R15_DIR)/bad/final.def
# Digest of the routed DEF of release 1.5
# Only the first eight digits of the release build's digest were recorded.
# The full digest is that of the DEF rebuilt from this commit at 8 threads,
# which begins with them, and the digest changes with the thread count.
R15_DEF_SHA256 := 3140a56b91cedffacf72a1df3a0342f8edd402de6381465d252366a97a2d48e8

$(R15_DIR)/commit.txt: FORCE
	@mkdir -p $(R15_DIR)
	@echo $(R15_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Release 1.5: commit changed"; fi

$(R15_SOURCE)/Makefile: $(R15_DIR)/commit.txt
	@git cat-file -e $(R15_COMMIT)^{commit} || { echo "Release 1.5: commit $(R15_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(R15_SOURCE)
	git clone --quiet --no-checkout . $(R15_SOURCE)
	git -C $(R15_SOURCE) checkout --quiet --detach $(R15_COMMIT)
	@test -s $@

# Run targets of release 1.5's Makefile in its copy: targets, arguments
# Its make starts from a cleared environment, since this Makefile exports
# settings of the current block that would reach the release's build.
release_15 = env -i PATH="$$PATH" HOME="$$HOME" TERM="$${TERM:-dumb}" $(MAKE) -C $(R15_SOURCE) --no-print-directory \
  $(1) THREADS=$(R15_THREADS) PYTHON_EXE=$(PYTHON_EXE) $(2)

# Hold a DEF to the released digest: DEF
release_15_digest = echo "$(R15_DEF_SHA256)  $(1)" | sha256sum --check --status || { \
  echo "Release 1.5: $(1) has digest $$(sha256sum < $(1) | cut -c 1-64), not $(R15_DEF_SHA256)"; exit 1; }

.PHONY: release-1.5-source release-1.5-gds release-1.5-def release-1.5-def-bad signoff-1.5 release-1.5
release-1.5-source: $(R15_SOURCE)/Makefile

release-1.5-gds: release-1.5-source
	$(call release_15,gds views)

# The rebuilt DEF must equal the released one byte for byte.
release-1.5-def: release-1.5-gds release-1.5-def-bad
	@$(call release_15_digest,$(R15_DEF))
	@echo "Release 1.5: the rebuilt DEF equals the released one (sha256 $(R15_DEF_SHA256))"

# Change one byte in a copy of the rebuilt DEF, which the digest must refuse
release-1.5-def-bad: release-1.5-gds
	@mkdir -p $(dir $(R15_BAD_DEF))
	sed '0,/^VERSION 5\.8 ;/s//VERSION 5.7 ;/' $(R15_DEF) > $(R15_BAD_DEF)
	@test "$$(cmp -l $(R15_DEF) $(R15_BAD_DEF) | wc -l)" = 1 || { echo "FAIL: the bad DEF does not differ in exactly one byte"; exit 1; }
	@echo "Check release 1.5 digest: must fail on a DEF with one byte changed"
	@if ( $(call release_15_digest,$(R15_BAD_DEF)) ) > $(R15_DIR)/bad/digest.log 2>&1; then \
	  echo "FAIL: the digest passed a changed DEF"; exit 1; fi
	@grep -qF "$(R15_BAD_DEF) has digest" $(R15_DIR)/bad/digest.log || { \
	  echo "FAIL: the digest failed for another reason: $$(tail -n 1 $(R15_DIR)/bad/digest.log)"; exit 1; }
	@echo "Check release 1.5 digest: the bad DEF gave $$(tail -n 1 $(R15_DIR)/bad/digest.log)"

signoff-1.5: release-1.5-def
	$(call release_15,signoff,SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_RECORD=)

release-1.5: release-1.5-def
	$(call release_15,release)
