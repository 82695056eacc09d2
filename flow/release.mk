# Full checksums of a release's routed files: both levels' DEFs, and their
# GDS with only the record dates zeroed. A metal-only change starts from a
# build whose files match the manifest of the release it changes.

# Manifest of each product's last release. The derivative has none until
# its first release, so its comparison fails until one is named here or on
# the command line.
RELEASE_MANIFEST_burwell_acq := release/release_1_8.sha256
RELEASE_MANIFEST_burwell_acq_l40 :=
RELEASE_MANIFEST ?= $(RELEASE_MANIFEST_$(TOP))

RELEASE_BUILD ?= $(BUILD)
RELEASE_LEVELS := $(PARTITION) $(TOP)
RELEASE_CHECKS := $(BUILD)/checks/release$(TOP_SUFFIX)
RELEASE_PATHS = $(foreach level,$(RELEASE_LEVELS),$(foreach view,def gds,$(level).$(view)=$(1)/$(level)/final.$(view)))
RELEASE_FILES = $(patsubst %,--file %,$(1))

.PHONY: release-manifest release-checksums release-checksums-bad

# These targets read the routed files without naming them as prerequisites,
# so that none of them ever starts a layout stage.
release-manifest:
	@test -n "$(RELEASE_MANIFEST)" || { echo "release checksums: no manifest file is named for $(TOP), set RELEASE_MANIFEST: FAIL"; exit 1; }
	@mkdir -p $(dir $(RELEASE_MANIFEST))
	$(PYTHON) scripts/release_checksums.py --write $(RELEASE_MANIFEST) $(call RELEASE_FILES,$(call RELEASE_PATHS,$(RELEASE_BUILD)))

release-checksums:
	@test -n "$(RELEASE_MANIFEST)" || { echo "release checksums: $(TOP) has no release manifest yet, so nothing was compared (set RELEASE_MANIFEST): FAIL"; exit 1; }
	@echo "release checksums: $(TOP) and $(PARTITION) against $(RELEASE_MANIFEST)"
	$(PYTHON) scripts/release_checksums.py --check $(RELEASE_MANIFEST) $(call RELEASE_FILES,$(call RELEASE_PATHS,$(BUILD)))

# Write a manifest of this build, then change one placement in a copy of the
# top DEF, which must be the one file that differs
RELEASE_BAD := $(RELEASE_CHECKS)/bad
RELEASE_BAD_DEF := $(RELEASE_BAD)/$(TOP).def
RELEASE_BAD_SHOW = sed 's/^/bad case: /' $(RELEASE_BAD)/$(1)

release-checksums-bad:
	@rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)
	@$(PYTHON) scripts/release_checksums.py --write $(RELEASE_BAD)/build.sha256 \
	  $(call RELEASE_FILES,$(call RELEASE_PATHS,$(BUILD))) > /dev/null
	@awk '!done && /\+ PLACED \( [0-9]/ { sub(/\+ PLACED \( /, "+ PLACED ( 1"); done = 1 } { print }' \
	  $(TOP_DEF) > $(RELEASE_BAD_DEF)
	@test "$$(diff $(TOP_DEF) $(RELEASE_BAD_DEF) | grep -c '^>')" -eq 1 \
	  || { echo "release checksums: the bad copy of $(TOP_DEF) does not differ in exactly one line"; exit 1; }
	@! $(PYTHON) scripts/release_checksums.py --check $(RELEASE_BAD)/build.sha256 \
	  $(call RELEASE_FILES,$(filter-out $(TOP).def=%,$(call RELEASE_PATHS,$(BUILD))) \
	  $(TOP).def=$(RELEASE_BAD_DEF)) > $(RELEASE_BAD)/check.log 2>&1 \
	  || { $(call RELEASE_BAD_SHOW,check.log); echo "release checksums: the bad case passed"; exit 1; }
	@grep -q '^release checksums: $(TOP).def: differs, .* $(RELEASE_BAD_DEF)$$' $(RELEASE_BAD)/check.log \
	  || { $(call RELEASE_BAD_SHOW,check.log); echo "release checksums: the bad case did not fail on $(TOP).def"; exit 1; }
	@test "$$(grep -c ': match, ' $(RELEASE_BAD)/check.log)" -eq 3 \
	  || { $(call RELEASE_BAD_SHOW,check.log); echo "release checksums: the bad case did not match the other three files"; exit 1; }
	@! $(PYTHON) scripts/release_checksums.py --check $(RELEASE_BAD)/build.sha256 --entry $(TOP).def \
	  --file $(TOP).def=$(RELEASE_BAD_DEF) > $(RELEASE_BAD)/check_entry.log 2>&1 \
	  || { $(call RELEASE_BAD_SHOW,check_entry.log); echo "release checksums: the one-entry bad case passed"; exit 1; }
	@grep -q '^release checksums: comparing 1 of the 4 entries' $(RELEASE_BAD)/check_entry.log \
	  && grep -q '^release checksums: $(TOP).def: differs, ' $(RELEASE_BAD)/check_entry.log \
	  || { $(call RELEASE_BAD_SHOW,check_entry.log); echo "release checksums: the one-entry bad case did not fail on $(TOP).def"; exit 1; }
	@echo "release checksums: the bad case fails on $(TOP).def as it must, see check.log and check_entry.log in $(RELEASE_BAD)"
