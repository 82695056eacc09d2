# Spare cell checks

# The routed DEFs by default. SPARE_STAGE=placed checks the placed DEFs
# instead, and SPARE_LEVELS=acq_corr the partition alone.
SPARE_STAGE ?= final
SPARE_LEVELS ?= $(LEVELS)
SPARE_BUILD := $(BUILD)/spares
SPARE_DEF = $(BUILD)/$(1)/$(SPARE_STAGE).def
SPARE_FAULTS := group load chain clock

SPARE_LEVEL_acq_corr := partition
SPARE_LEVEL_burwell_acq := top
SPARE_LEFS_acq_corr = $(STDCELL_LEF) $(SRAM_LEF)
SPARE_LEFS_burwell_acq = $(STDCELL_LEF) $(SRAM_LEF) $(BUILD)/acq_corr/acq_corr.lef

SPARE_CHECK = env OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) scripts/check_spares.py \
  --level $(SPARE_LEVEL_$(1)) --config flow/$(1)/config.mk $(foreach lef,$(SPARE_LEFS_$(1)),--lef $(lef))

.PHONY: check-spares check-spares-bad

# Check each level, with its report, distance map and group table
check-spares: $(foreach level,$(SPARE_LEVELS),$(call SPARE_DEF,$(level)))
	@mkdir -p $(SPARE_BUILD)
	@status=0; \
	$(foreach level,$(SPARE_LEVELS),$(call SPARE_CHECK,$(level)) --def $(call SPARE_DEF,$(level)) \
	  --out $(SPARE_BUILD)/$(level)_$(SPARE_STAGE).txt --image $(SPARE_BUILD)/$(level)_$(SPARE_STAGE).png \
	  --table $(SPARE_BUILD)/$(level)_$(SPARE_STAGE).rst || status=1; ) \
	exit $$status

# Write three layouts of each level with one fault each, which must fail
# the matching check and no other: a group that is the only one in reach of
# some cells removed, a spare output loaded, a spare flop out of its chain,
# and a spare flop on a gated branch
SPARE_FAULT_CHECK_group := distance
SPARE_FAULT_CHECK_load := open outputs
SPARE_FAULT_CHECK_chain := scan chains
SPARE_FAULT_CHECK_clock := spare clocks

define spare_bad_case
case=$(SPARE_BUILD)/bad/$(1)_$(SPARE_STAGE)_$(2); \
$(call SPARE_CHECK,$(1)) --def $(call SPARE_DEF,$(1)) --make-bad $(2) --bad-def $$case.def > $$case.make.log; made=$$?; \
if [ $$made -eq 0 ]; then \
  $(call SPARE_CHECK,$(1)) --def $$case.def > $$case.log; status=$$?; \
  failures=$$(grep -v '^verdict:' $$case.log | grep -c '^[a-z ]*: FAIL'); \
  if [ $$status -ne 0 ] && [ $$failures -eq 1 ] && grep -q '^$(SPARE_FAULT_CHECK_$(2)): FAIL' $$case.log; then \
    passed=$$((passed + 1)); echo "spare bad case $(1) $(2): $(SPARE_FAULT_CHECK_$(2)) fails as it must"; \
  else \
    failed=$$((failed + 1)); \
    echo "spare bad case $(1) $(2): exit $$status, $$failures checks failed, $(SPARE_FAULT_CHECK_$(2)) wanted, see $$case.log"; \
  fi; \
else \
  failed=$$((failed + 1)); \
  if [ $$made -eq 1 ]; then echo "spare bad case $(1) $(2): the layout fails before the fault, see $$case.make.log"; \
  else echo "spare bad case $(1) $(2): not written, see $$case.make.log"; fi; \
fi;
endef

check-spares-bad: $(foreach level,$(SPARE_LEVELS),$(call SPARE_DEF,$(level)))
	@mkdir -p $(SPARE_BUILD)/bad
	@passed=0; failed=0; \
	$(foreach level,$(SPARE_LEVELS),$(foreach fault,$(SPARE_FAULTS),$(call spare_bad_case,$(level),$(fault)) )) \
	echo "spare bad cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
