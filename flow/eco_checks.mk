# Checks of the metal-only ECO

PYTHON_EXE ?= $(PYTHON)
ECO_TOP_DIR := $(BUILD)/burwell_acq_eco
ECO_CHECKS := $(BUILD)/checks/eco

# Release 1.6 checksums. These checks, like the others below, read the
# routed files without naming them as prerequisites, so that none of them
# ever starts a layout stage.
RELEASE_MANIFEST := eco/release_1_6.sha256
RELEASE_BUILD ?= $(BUILD)
RELEASE_PATHS = $(foreach level,acq_corr burwell_acq,$(foreach view,def gds,$(level).$(view)=$(1)/$(level)/final.$(view)))
RELEASE_FILES = $(patsubst %,--file %,$(1))

.PHONY: release-manifest release-checksums release-checksums-bad

release-manifest:
	$(PYTHON) scripts/release_checksums.py --write $(RELEASE_MANIFEST) $(call RELEASE_FILES,$(call RELEASE_PATHS,$(RELEASE_BUILD)))

release-checksums:
	$(PYTHON) scripts/release_checksums.py --check $(RELEASE_MANIFEST) $(call RELEASE_FILES,$(call RELEASE_PATHS,$(BUILD)))

# Change one placement in a copy of the top DEF, which must be the one
# file that differs
RELEASE_BAD := $(ECO_CHECKS)/release_bad

release-checksums-bad:
	@rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)
	@awk '!done && /\+ PLACED \( [0-9]/ { sub(/\+ PLACED \( /, "+ PLACED ( 1"); done = 1 } { print }' \
	  $(BUILD)/burwell_acq/final.def > $(RELEASE_BAD)/burwell_acq.def
	@test "$$(diff $(BUILD)/burwell_acq/final.def $(RELEASE_BAD)/burwell_acq.def | grep -c '^>')" -eq 1
	@! $(PYTHON) scripts/release_checksums.py --check $(RELEASE_MANIFEST) \
	  $(call RELEASE_FILES,$(filter-out burwell_acq.def=%,$(call RELEASE_PATHS,$(BUILD))) \
	  burwell_acq.def=$(RELEASE_BAD)/burwell_acq.def) > $(RELEASE_BAD)/check.log
	@cat $(RELEASE_BAD)/check.log
	@grep -q '^release checksums: burwell_acq.def: differs, .* $(RELEASE_BAD)/burwell_acq.def$$' $(RELEASE_BAD)/check.log \
	  || { echo "release checksums: the bad case did not fail on burwell_acq.def"; exit 1; }
	@test "$$(grep -c ': match, ' $(RELEASE_BAD)/check.log)" -eq 3 \
	  || { echo "release checksums: the bad case did not match the other three files"; exit 1; }
	@echo "release checksums: the bad case fails on burwell_acq.def as it must"

# Nets the ECO changed
ECO_START_DEF ?= $(BUILD)/burwell_acq/final.def
ECO_FINAL_DEF ?= $(ECO_TOP_DIR)/final.def
ECO_NET_LIMIT ?= 30
ECO_NET_REPORT ?= $(ECO_TOP_DIR)/net_diff.txt
NET_DIFF = $(PYTHON) scripts/eco_net_diff.py --start $(ECO_START_DEF) --max $(ECO_NET_LIMIT)

.PHONY: eco-net-diff eco-net-diff-bad eco-net-diff-good

eco-net-diff:
	@mkdir -p $(dir $(ECO_NET_REPORT))
	$(NET_DIFF) --eco $(ECO_FINAL_DEF) --report $(ECO_NET_REPORT)

# Move one segment of a clock leaf net by a track, which must fail on that
# net
NET_BAD := $(ECO_CHECKS)/net_diff_bad

eco-net-diff-bad:
	@rm -rf $(NET_BAD) && mkdir -p $(NET_BAD)
	@$(NET_DIFF) --make-bad clock --bad-def $(NET_BAD)/clock.def | tee $(NET_BAD)/make.log
	@net=$$(sed -n 's/^eco net diff: moved a segment of clock net \([^ ]*\) .*/\1/p' $(NET_BAD)/make.log); \
	test -n "$$net" || { echo "eco net diff: no clock net was moved"; exit 1; }; \
	if $(NET_DIFF) --eco $(NET_BAD)/clock.def --report $(NET_BAD)/net_diff.txt > $(NET_BAD)/check.log; then \
	  cat $(NET_BAD)/check.log; echo "eco net diff: the bad case passed"; exit 1; \
	fi; \
	cat $(NET_BAD)/check.log; \
	grep -qF "eco net diff: clock net changed: $$net (" $(NET_BAD)/check.log \
	  || { echo "eco net diff: the bad case did not fail on clock net $$net"; exit 1; }; \
	echo "eco net diff: the bad case fails on clock net $$net as it must"

# Compare the start with itself, then with one signal segment moved
NET_GOOD := $(ECO_CHECKS)/net_diff_good

eco-net-diff-good:
	@rm -rf $(NET_GOOD) && mkdir -p $(NET_GOOD)
	@$(NET_DIFF) --eco $(ECO_START_DEF) --report $(NET_GOOD)/same.txt > $(NET_GOOD)/same.log \
	  || { cat $(NET_GOOD)/same.log; exit 1; }
	@grep -q '^changed nets: 0,' $(NET_GOOD)/same.txt || { echo "eco net diff: the start differs from itself"; exit 1; }
	@echo "eco net diff: the start against itself: 0 nets, pass"
	@$(NET_DIFF) --make-bad signal --bad-def $(NET_GOOD)/signal.def | tee $(NET_GOOD)/make.log
	@$(NET_DIFF) --eco $(NET_GOOD)/signal.def --report $(NET_GOOD)/signal.txt > $(NET_GOOD)/signal.log \
	  || { cat $(NET_GOOD)/signal.log; exit 1; }
	@grep '^net ' $(NET_GOOD)/signal.txt
	@grep -q '^changed nets: 1,' $(NET_GOOD)/signal.txt || { echo "eco net diff: one moved signal segment is not 1 net"; exit 1; }
	@echo "eco net diff: one moved signal segment: 1 net, pass"

# Mask layers the ECO changed
ECO_START_GDS ?= $(BUILD)/burwell_acq/final.gds
ECO_FINAL_GDS ?= $(ECO_TOP_DIR)/final.gds
ECO_MASK_LAYERS ?= Metal1 Metal2 Metal3 Via1 Via2
ECO_MASK_REPORT ?= $(ECO_TOP_DIR)/mask_list.txt
MASKS = $(PYTHON_EXE) scripts/eco_masks.py --old $(ECO_START_GDS) --allow $(ECO_MASK_LAYERS)

.PHONY: eco-masks eco-masks-bad eco-masks-good

eco-masks:
	@mkdir -p $(dir $(ECO_MASK_REPORT))
	$(MASKS) --new $(ECO_FINAL_GDS) --report $(ECO_MASK_REPORT)

# Move one inverter of the top by a site, which must fail on the base layers
MASK_BAD := $(ECO_CHECKS)/masks_bad

eco-masks-bad:
	@rm -rf $(MASK_BAD) && mkdir -p $(MASK_BAD)
	$(PYTHON_EXE) scripts/gds_move.py --in $(ECO_START_GDS) --out $(MASK_BAD)/moved.gds --instance sg13g2_inv_
	@if $(MASKS) --new $(MASK_BAD)/moved.gds --report $(MASK_BAD)/mask_list.txt > $(MASK_BAD)/check.log; then \
	  cat $(MASK_BAD)/check.log; echo "eco masks: the bad case passed"; exit 1; \
	fi
	@cat $(MASK_BAD)/check.log
	@for layer in 'Activ.drawing (1/0)' 'GatPoly.drawing (5/0)'; do \
	  grep -qF "layer $$layer: " $(MASK_BAD)/check.log && grep -F "layer $$layer: " $(MASK_BAD)/check.log | grep -q 'NOT ALLOWED$$' \
	    || { echo "eco masks: the bad case did not fail on $$layer"; exit 1; }; \
	done
	@echo "eco masks: the bad case fails on Activ and GatPoly as it must"

# Compare the start with itself, then with one Metal2 shape moved
MASK_GOOD := $(ECO_CHECKS)/masks_good

eco-masks-good:
	@rm -rf $(MASK_GOOD) && mkdir -p $(MASK_GOOD)
	@$(MASKS) --new $(ECO_START_GDS) --report $(MASK_GOOD)/same.txt > $(MASK_GOOD)/same.log \
	  || { cat $(MASK_GOOD)/same.log; exit 1; }
	@grep -q '^layers that differ: 0,' $(MASK_GOOD)/same.txt || { echo "eco masks: the start differs from itself"; exit 1; }
	@echo "eco masks: the start against itself: no layer, pass"
	$(PYTHON_EXE) scripts/gds_move.py --in $(ECO_START_GDS) --out $(MASK_GOOD)/metal2.gds --shape 10/0
	@$(MASKS) --new $(MASK_GOOD)/metal2.gds --report $(MASK_GOOD)/metal2.txt > $(MASK_GOOD)/metal2.log \
	  || { cat $(MASK_GOOD)/metal2.log; exit 1; }
	@grep '^layer ' $(MASK_GOOD)/metal2.txt
	@test "$$(grep -c '^layer ' $(MASK_GOOD)/metal2.txt)" -eq 1 && grep -q '^layer Metal2.drawing (10/0): ' $(MASK_GOOD)/metal2.txt \
	  || { echo "eco masks: one moved Metal2 shape is not Metal2 alone"; exit 1; }
	@echo "eco masks: one moved Metal2 shape: Metal2 only, pass"
