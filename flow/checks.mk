# Checks of the routed layout

ROUTED_CHECK_BUILD := $(BUILD)/routed_check$(TOP_SUFFIX)
ROUTED_LEFS := --lef $(TECH_LEF) --lef $(STDCELL_LEF) --lef $(SRAM_LEF)

.PHONY: check-routed-floorplan check-routed-floorplan-bad

# Floorplan targets on both routed levels of the top. The routed DEFs are
# read where the layout left them, never made.
check-routed-floorplan:
	@mkdir -p $(ROUTED_CHECK_BUILD)
	@{ $(PYTHON) scripts/check_routed_floorplan.py --level partition --block $(PARTITION_CELL) --def $(PARTITION_DIR)/final.def \
	  --start $(call RESULTS,$(PARTITION))/2_floorplan.odb.def --config flow/$(PARTITION)/config.mk \
	  $(ROUTED_LEFS) --lef $(PARTITION_DIR)/$(PARTITION_CELL).lef; echo $$? > $(ROUTED_CHECK_BUILD)/$(PARTITION).status; } \
	  | tee $(ROUTED_CHECK_BUILD)/$(PARTITION).log
	@{ $(PYTHON) scripts/check_routed_floorplan.py --level top --block $(PARTITION_CELL) --def $(TOP_DEF) \
	  --config flow/$(TOP)/config.mk $(ROUTED_LEFS) --lef $(PARTITION_DIR)/$(PARTITION_CELL).lef; \
	  echo $$? > $(ROUTED_CHECK_BUILD)/$(TOP).status; } | tee $(ROUTED_CHECK_BUILD)/$(TOP).log
	@test "$$(cat $(ROUTED_CHECK_BUILD)/$(PARTITION).status $(ROUTED_CHECK_BUILD)/$(TOP).status)" = "$$(printf '0\n0')"

# Both fixtures must fail the items they break
ROUTED_BAD := tests/cases/floorplan/bad_routed

check-routed-floorplan-bad:
	@mkdir -p $(ROUTED_CHECK_BUILD)
	@! $(PYTHON) scripts/check_routed_floorplan.py --level top --block acq_corr --def $(ROUTED_BAD)_top.def \
	  --config flow/burwell_acq/config.mk $(ROUTED_LEFS) --lef $(ROUTED_BAD).lef > $(ROUTED_CHECK_BUILD)/bad_top.log
	@! $(PYTHON) scripts/check_routed_floorplan.py --level partition --block acq_corr --def $(ROUTED_BAD)_partition.def \
	  --start $(ROUTED_BAD)_partition.def --config tests/cases/floorplan/bad_partition.mk \
	  $(ROUTED_LEFS) --lef $(ROUTED_BAD).lef > $(ROUTED_CHECK_BUILD)/bad_partition.log
	@cat $(ROUTED_CHECK_BUILD)/bad_top.log $(ROUTED_CHECK_BUILD)/bad_partition.log
	@passed=0; failed=0; \
	for item in 'top:aspect ratio' 'top:u_corr3 orientation' 'top:north channel' 'top:keep-out free of cells' \
	    'top:keep-out free of Metal1 to Metal5' 'top:signal routing up to TopMetal1' 'top:supply stripes on TopMetal2' \
	    'partition:utilization at start' 'partition:signal routing on Metal1 to Metal5' \
	    'partition:signal pins on Metal1 to Metal5' 'partition:grid stripes on Metal5 and TopMetal1' \
	    'partition:supply wiring up to TopMetal1' 'partition:supply pins on TopMetal1' \
	    'partition:abstract clear of TopMetal2'; do \
	  if grep -q "check: $${item#*:}: FAIL" $(ROUTED_CHECK_BUILD)/bad_$${item%%:*}.log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "routed floorplan check passed $$item on the bad case"; \
	  fi; \
	done; \
	echo "routed floorplan bad cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# DC electromigration of the supply grid, from the current files of the
# sign-off IR check
EM_BUILD := $(BUILD)/em$(TOP_SUFFIX)
EM_CURRENTS_$(PARTITION) ?= $(BUILD)/signoff/$(PARTITION)/ir
EM_CURRENTS_$(TOP) ?= $(TOP_SIGNOFF)/ir
EM_DEF_$(PARTITION) := $(PARTITION_DIR)/final.def
EM_DEF_$(TOP) := $(TOP_DEF)

.PHONY: em-check em-check-bad

em-check:
	@status=0; \
	$(foreach level,$(OWN_LEVELS),$(PYTHON) scripts/em_check.py --level $(level) --currents $(EM_CURRENTS_$(level)) \
	  --def $(EM_DEF_$(level)) --lef $(TECH_LEF) || status=1; ) \
	exit $$status

# Scale the partition's currents twentyfold, which the rails and the first
# vias must fail
EM_SCALE := 20

em-check-bad:
	@rm -rf $(EM_BUILD)/bad && mkdir -p $(EM_BUILD)/bad
	@for file in $(EM_CURRENTS_$(PARTITION))/VDD.current.csv $(EM_CURRENTS_$(PARTITION))/VSS.current.csv; do \
	  awk -F, -v OFS=, -v factor=$(EM_SCALE) 'NR > 1 { $$7 = $$7 * factor } { print }' $$file \
	    > $(EM_BUILD)/bad/$$(basename $$file) || exit 1; \
	done
	@! $(PYTHON) scripts/em_check.py --level $(PARTITION) --currents $(EM_BUILD)/bad --def $(EM_DEF_$(PARTITION)) \
	  --lef $(TECH_LEF) > $(EM_BUILD)/bad.log 2>&1
	@cat $(EM_BUILD)/bad.log
	@passed=0; failed=0; \
	for item in 'VDD Metal1' 'VDD Via1' 'VSS Metal1' 'VSS Via1'; do \
	  if grep -q "$(PARTITION) $$item: FAIL" $(EM_BUILD)/bad.log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "em check passed $$item on the scaled currents"; fi; \
	done; \
	echo "em check bad case: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
