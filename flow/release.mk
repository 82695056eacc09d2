# Full checksums of a release's routed files: both levels' DEFs, and their
# GDS with only the record dates zeroed. A metal-only change starts from a
# build whose files match the manifest of the release it changes.

RELEASE_MANIFEST ?= release/release_1_8.sha256
RELEASE_BUILD ?= $(BUILD)
RELEASE_CHECKS := $(BUILD)/checks/release
RELEASE_PATHS = $(foreach level,acq_corr burwell_acq,$(foreach view,def gds,$(level).$(view)=$(1)/$(level)/final.$(view)))
RELEASE_FILES = $(patsubst %,--file %,$(1))

.PHONY: release-manifest release-checksums release-checksums-bad

# These targets read the routed files without naming them as prerequisites,
# so that none of them ever starts a layout stage.
release-manifest:
	@mkdir -p $(dir $(RELEASE_MANIFEST))
	$(PYTHON) scripts/release_checksums.py --write $(RELEASE_MANIFEST) $(call RELEASE_FILES,$(call RELEASE_PATHS,$(RELEASE_BUILD)))

release-checksums:
	$(PYTHON) scripts/release_checksums.py --check $(RELEASE_MANIFEST) $(call RELEASE_FILES,$(call RELEASE_PATHS,$(BUILD)))

# Write a manifest of this build, then change one placement in a copy of the
# top DEF, which must be the one file that differs
RELEASE_BAD := $(RELEASE_CHECKS)/bad

release-checksums-bad:
	@rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)
	@$(PYTHON) scripts/release_checksums.py --write $(RELEASE_BAD)/build.sha256 \
	  $(call RELEASE_FILES,$(call RELEASE_PATHS,$(BUILD))) > /dev/null
	@awk '!done && /\+ PLACED \( [0-9]/ { sub(/\+ PLACED \( /, "+ PLACED ( 1"); done = 1 } { print }' \
	  $(BUILD)/burwell_acq/final.def > $(RELEASE_BAD)/burwell_acq.def
	@test "$$(diff $(BUILD)/burwell_acq/final.def $(RELEASE_BAD)/burwell_acq.def | grep -c '^>')" -eq 1
	@! $(PYTHON) scripts/release_checksums.py --check $(RELEASE_BAD)/build.sha256 \
	  $(call RELEASE_FILES,$(filter-out burwell_acq.def=%,$(call RELEASE_PATHS,$(BUILD))) \
	  burwell_acq.def=$(RELEASE_BAD)/burwell_acq.def) > $(RELEASE_BAD)/check.log
	@cat $(RELEASE_BAD)/check.log
	@grep -q '^release checksums: burwell_acq.def: differs, .* $(RELEASE_BAD)/burwell_acq.def$$' $(RELEASE_BAD)/check.log \
	  || { echo "release checksums: the bad case did not fail on burwell_acq.def"; exit 1; }
	@test "$$(grep -c ': match, ' $(RELEASE_BAD)/check.log)" -eq 3 \
	  || { echo "release checksums: the bad case did not match the other three files"; exit 1; }
	@echo "release checksums: the bad case fails on burwell_acq.def as it must"
