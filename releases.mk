# Earlier releases

# Release 1.4, the two-carrier block, rebuilt from its release commit in a
# clone of its own with that commit's Makefile and configuration. Its own
# Makefile builds it in build/ of its copy. Its sign-off also rebuilds release
# 1.3 from that commit inside the same copy, for the parent-level check.
R14_COMMIT := 87b0cef01658f6ac75aeb20048aeb531f9841a51
R14_THREADS ?= $(THREADS)
R14_DIR := $(BUILD_ROOT)/release-1.4
R14_SOURCE := $(R14_DIR)/source
R14_BUILD := $(R14_SOURCE)/build
R14_DEF := $(R14_BUILD)/2c/pnr/final.def
R14_VIEWS := $(R14_BUILD)/2c/views
R14_BAD_DEF := $(R14_DIR)/bad/final.def
# Digest of the routed DEF of release 1.4, from its release build
R14_DEF_SHA256 := 58c51580062dc350017f3a5617f803d2ae0b5e8ff871e997d159d02276c0d213

$(R14_DIR)/commit.txt: FORCE
	@mkdir -p $(R14_DIR)
	@echo $(R14_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Release 1.4: commit changed"; fi

$(R14_SOURCE)/Makefile: $(R14_DIR)/commit.txt
	@git cat-file -e $(R14_COMMIT)^{commit} || { echo "Release 1.4: commit $(R14_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(R14_SOURCE)
	git clone --quiet --no-checkout . $(R14_SOURCE)
	git -C $(R14_SOURCE) checkout --quiet --detach $(R14_COMMIT)
	@test -s $@

# Run targets of release 1.4's Makefile in its copy: targets, arguments
# Its make starts from a cleared environment, since this Makefile exports
# settings of the current block that would reach the release's build.
release_14 = env -i PATH="$$PATH" HOME="$$HOME" TERM="$${TERM:-dumb}" $(MAKE) -C $(R14_SOURCE) --no-print-directory \
  $(1) THREADS=$(R14_THREADS) PYTHON_EXE=$(PYTHON_EXE) $(2)

# Hold a DEF to the released digest: DEF
release_14_digest = echo "$(R14_DEF_SHA256)  $(1)" | sha256sum --check --status || { \
  echo "Release 1.4: $(1) has digest $$(sha256sum < $(1) | cut -c 1-64), not $(R14_DEF_SHA256)"; exit 1; }

.PHONY: release-1.4-source release-1.4-gds release-1.4-def release-1.4-def-bad signoff-1.4 release-1.4
release-1.4-source: $(R14_SOURCE)/Makefile

release-1.4-gds: release-1.4-source
	$(call release_14,gds views)

# The rebuilt DEF must equal the released one byte for byte.
release-1.4-def: release-1.4-gds release-1.4-def-bad
	@$(call release_14_digest,$(R14_DEF))
	@echo "Release 1.4: the rebuilt DEF equals the released one (sha256 $(R14_DEF_SHA256))"

# Change one byte in a copy of the rebuilt DEF, which the digest must refuse
release-1.4-def-bad: release-1.4-gds
	@mkdir -p $(dir $(R14_BAD_DEF))
	sed '0,/^VERSION 5\.8 ;/s//VERSION 5.7 ;/' $(R14_DEF) > $(R14_BAD_DEF)
	@test "$$(cmp -l $(R14_DEF) $(R14_BAD_DEF) | wc -l)" = 1 || { echo "FAIL: the bad DEF does not differ in exactly one byte"; exit 1; }
	@echo "Check release 1.4 digest: must fail on a DEF with one byte changed"
	@if ( $(call release_14_digest,$(R14_BAD_DEF)) ) > $(R14_DIR)/bad/digest.log 2>&1; then \
	  echo "FAIL: the digest passed a changed DEF"; exit 1; fi
	@grep -qF "$(R14_BAD_DEF) has digest" $(R14_DIR)/bad/digest.log || { \
	  echo "FAIL: the digest failed for another reason: $$(tail -n 1 $(R14_DIR)/bad/digest.log)"; exit 1; }
	@echo "Check release 1.4 digest: the bad DEF gave $$(tail -n 1 $(R14_DIR)/bad/digest.log)"

signoff-1.4: release-1.4-def
	$(call release_14,signoff,SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_RECORD=)

release-1.4: release-1.4-def
	$(call release_14,release)
