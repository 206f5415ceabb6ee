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

# Release 1.8, the one- and two-carrier blocks laid out anew with the lane
# alignment mend
# Each block is rebuilt from its release commit in a copy of its own, with the
# patches of eco/release-1.8 applied, and laid out there by that commit's
# Makefile, so that its outline, pins, grid and flow stay those of its
# release. The one-carrier copy first takes release 1.3's change, which its
# commit keeps as a patch on release 1.2. The sign-off runs here, on the
# copies' builds, with this tree's testbench.
R18_DIR := $(BUILD_ROOT)/release-1.8
R18_THREADS ?= $(THREADS)
R18_BLOCKS := 2c 1c

# Blocks: release commit, that commit's own patches, build folder, design file and configuration
r18_commit_1c := $(R13_COMMIT)
r18_base_patches_1c := eco/release-1.3/rtl.patch
r18_build_1c := build
r18_design_1c := design.json
r18_config_1c := signoff/batis_duc_1_8.toml
r18_commit_2c := $(R15_COMMIT)
r18_base_patches_2c :=
r18_build_2c := build/2c
r18_design_2c := design_2c.json
r18_config_2c := signoff/batis_duc_2c_1_8.toml
r18_patches = eco/release-1.8/lane_align.patch $(sort $(wildcard eco/release-1.8/$(1)/*.patch))
r18_source = $(R18_DIR)/$(1)/source
r18_pnr = $(R18_DIR)/$(1)/source/$(r18_build_$(1))/pnr
r18_views = $(R18_DIR)/$(1)/source/$(r18_build_$(1))/views

# Run targets of a block's copy with its own Makefile: block, targets, arguments
release_18 = env -i PATH="$$PATH" HOME="$$HOME" TERM="$${TERM:-dumb}" $(MAKE) -C $(call r18_source,$(1)) \
  --no-print-directory $(2) THREADS=$(R18_THREADS) PYTHON_EXE=$(PYTHON_EXE) $(3)

# Copy and patch a block's release when the commit or a patch changes: block
define r18_block
$(R18_DIR)/$(1)/source.inputs: FORCE
	@mkdir -p $(R18_DIR)/$(1)
	@{ echo $(r18_commit_$(1)) $(r18_base_patches_$(1)); sha256sum $(call r18_patches,$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Release 1.8 $(1): sources changed"; fi

$(call r18_source,$(1))/Makefile: $(R18_DIR)/$(1)/source.inputs
	@git cat-file -e $(r18_commit_$(1))^{commit} || { echo "Release 1.8 $(1): commit $(r18_commit_$(1)) is not in this clone"; exit 1; }
	rm -rf $(call r18_source,$(1))
	git clone --quiet --no-checkout . $(call r18_source,$(1))
	git -C $(call r18_source,$(1)) checkout --quiet --detach $(r18_commit_$(1))
	@for patch in $(addprefix $(call r18_source,$(1))/,$(r18_base_patches_$(1))) $(call r18_patches,$(1)); do \
	  echo "Release 1.8 $(1): applying $$$$patch"; \
	  patch -d $(call r18_source,$(1)) -p1 --forward --no-backup-if-mismatch --reject-file=- -s < $$$$patch || exit 1; \
	done
	@test -s $$@

# The sign-off's design file names the copy's RTL, constraints and memory
# models, with this tree's testbench and its runs
$(R18_DIR)/$(1)/design.json: $(call r18_source,$(1))/Makefile $(r18_design_$(1))
	jq --arg to $(call r18_source,$(1)) --slurpfile tree $(r18_design_$(1)) \
	  '.files |= map($$$$to + "/" + .) | .flow.sdc |= map($$$$to + "/" + .) | .macros |= map(.model = $$$$to + "/" + .model) | .bench = $$$$tree[0].bench' \
	  $(call r18_source,$(1))/$(r18_design_$(1)) > $$@.new
	mv $$@.new $$@
endef
$(foreach block,$(R18_BLOCKS),$(eval $(call r18_block,$(block))))

.PHONY: release-1.8-source release-1.8-gds
release-1.8-source: $(foreach block,$(R18_BLOCKS),$(call r18_source,$(block))/Makefile $(R18_DIR)/$(block)/design.json)

# Lay out both blocks, one after the other at the release thread count, with
# the views and the placement report that their own checks read
release-1.8-gds: release-1.8-source
	$(foreach block,$(R18_BLOCKS),$(call release_18,$(block),gds views place) && ) true

# Sign-off of one block of release 1.8: block
R18_SIGNOFF_OUT ?= full
r18_signoff = signoff run $(r18_config_$(1)) -j $(R18_SIGNOFF_CORES) $(SIGNOFF_ARGS) $(SIGNOFF_RECORD) \
  --out $(R18_DIR)/$(1)/signoff/$(R18_SIGNOFF_OUT)
R18_SIGNOFF_CORES ?= 5

.PHONY: release-1.8-signoff-2c release-1.8-signoff-1c
release-1.8-signoff-2c:
	$(call r18_signoff,2c)

release-1.8-signoff-1c:
	$(call r18_signoff,1c)

# Own checks of release 1.8
# Each copy runs the own checks of its release commit on its new layout. The
# two-carrier copy's parent-level check takes the new one-carrier views, and
# the one-carrier copy compares its views with release 1.3's. This tree then
# reports the clocks of both layouts, runs the lane error test on the new and
# the released netlists, which must fail on its relink cases, and places the
# three blocks in its own parent-level check.
R18_OWN_CHECKS := release-1.8-clock-report-2c release-1.8-clock-report-1c release-1.8-relink-netlists \
  release-1.8-check-parent release-1.8-own-checks-2c release-1.8-own-checks-1c

.PHONY: release-1.8-own-checks $(R18_OWN_CHECKS)
release-1.8-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(R18_OWN_CHECKS)" CHECK_DIR=$(R18_DIR)/checks

release-1.8-own-checks-2c:
	$(call release_18,2c,own-checks,PARENT_ONE_CARRIER_VIEWS=$(abspath $(call r18_views,1c)) \
	  PARENT_ONE_CARRIER_CONSTRAINTS=$(abspath $(call r18_source,1c))/constraints)

release-1.8-own-checks-1c:
	$(call release_18,1c,own-checks,BASE_VIEWS=$(abspath $(R13_VIEWS)))

# Clock skew and insertion of one block's layout, with its copy's constraints: block
r18_clock_report = $(MAKE) --no-print-directory clock-report FINAL_DB=$(call r18_pnr,$(1))/final.odb \
  FINAL_SPEF=$(call r18_pnr,$(1))/final.spef PNR_SDC=$(call r18_source,$(1))/constraints/func.sdc \
  SHIFT_SDC=$(call r18_source,$(1))/constraints/shift.sdc PNR_DIR=$(R18_DIR)/$(1)/clock REPORT_DIR=$(R18_DIR)/$(1)/clock

release-1.8-clock-report-2c:
	@mkdir -p $(R18_DIR)/2c/clock
	$(call r18_clock_report,2c)

release-1.8-clock-report-1c:
	@mkdir -p $(R18_DIR)/1c/clock
	$(call r18_clock_report,1c)

# The lane error test on a netlist, which must pass on the new layouts and
# stop at the first release of a relink case on the released ones: name,
# netlist, block, what the run must give
R18_RELINK_MISS := relink after lane resync: RELEASE_SAMPLE
r18_relink = timeout $(CHECK_TIMEOUT) python3 checks/bench_netlist.py --name $(1) --netlist $(2) \
  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) --testbench $(BENCH_FILE) \
  --plusargs +test=lane_errors +period_ns=0.9042 --expect "$(4)" --work $(R18_DIR)/relink/$(1) \
  --simulator "$(subst -D DUT_MODULE=$(TOP),-D DUT_MODULE=$(3),$(call sim_gates,$(BENCH_TOP))) \
  $(call sim_threads,$(SIM_THREADS))"

release-1.8-relink-netlists:
	$(call r18_relink,relink-1.8-2c,$(call r18_pnr,2c)/final.v,batis_duc_2c,pass)
	$(call r18_relink,relink-1.8-1c,$(call r18_pnr,1c)/final.v,batis_duc,pass)
	$(call r18_relink,relink-1.5,$(R15_BUILD)/2c/pnr/final.v,batis_duc_2c,$(R18_RELINK_MISS))
	$(call r18_relink,relink-1.3,$(R13_DEF:.def=.v),batis_duc,$(R18_RELINK_MISS))

# Parent-level check of the three blocks with the views of release 1.8
release-1.8-check-parent:
	$(MAKE) --no-print-directory check-parent PARENT_DIR=$(R18_DIR)/parent

# Sign-off of release 1.8: both blocks beside the own checks, with the
# three-carrier block built for the parent-level check and releases 1.3 and
# 1.5 rebuilt, whose routed designs the new layouts are held to
R18_READY := gds views release-1.8-gds release-1.3-def release-1.5-def \
  $(foreach block,$(R18_BLOCKS),$(R18_DIR)/$(block)/design.json)

.PHONY: signoff-1.8 release-1.8
signoff-1.8: $(R18_READY)
	$(MAKE) -j3 release-1.8-signoff-2c release-1.8-signoff-1c release-1.8-own-checks

# The same with the release bars, under which nothing may be open
release-1.8: $(R18_READY)
	$(MAKE) -j3 release-1.8-signoff-2c release-1.8-signoff-1c release-1.8-own-checks \
	  R18_SIGNOFF_OUT=release SIGNOFF_ARGS=--release
