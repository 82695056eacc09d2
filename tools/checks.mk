# Flat timing and clock checks across the levels

CHECK_THREADS ?= 4
CHECK_BUILD := $(BUILD)/checks$(TOP_SUFFIX)
CHECK_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit

# The checks read the final netlist and parasitics that the last layout
# stage leaves, and fail when they are missing. They never start a layout.
CHECK_ENV = env CHECK_TOP=$(TOP_CELL) CHECK_COPIES="$(PARTITION_COPIES)" CHECK_PARTITION_CELL=$(PARTITION_CELL) \
  CHECK_TOP_NETLIST=$(TOP_RESULTS)/6_final.v \
  CHECK_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
  CHECK_PARTITION_NETLIST=$(call RESULTS,$(PARTITION))/6_final.v \
  CHECK_PARTITION_SPEF=$(call RESULTS,$(PARTITION))/6_final.spef \
  CHECK_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)" \
  CHECK_LIBS_SLOW="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib" \
  CHECK_LIBS_FAST="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib" \
  CHECK_THREADS=$(CHECK_THREADS) $(CHECK_ENDPOINTS_$(TOP))

.PHONY: flat-timing clock-check flat-timing-bad flat-timing-annotation-bad clock-check-bad checks
checks: flat-timing clock-check flat-timing-bad flat-timing-annotation-bad clock-check-bad \
  partition-clock partition-clock-bad

# Setup and hold in every mode at both corners
flat-timing:
	$(CHECK_ENV) CHECK_OUT=$(CHECK_BUILD)/flat $(CHECK_RUN) scripts/flat_timing.tcl

# Insertion and skew of the functional clocks
clock-check:
	$(CHECK_ENV) CHECK_OUT=$(CHECK_BUILD)/clock $(CHECK_RUN) scripts/clock_check.tcl

# Cut every period by a tenth, which setup must fail
CHECK_PERIOD_SCALE := 0.9

flat-timing-bad:
	@mkdir -p $(CHECK_BUILD)
	@$(CHECK_ENV) CHECK_OUT=$(CHECK_BUILD)/flat_bad CHECK_CORNERS=slow CHECK_MODES=full_rate \
	  CHECK_PERIOD_SCALE=$(CHECK_PERIOD_SCALE) $(CHECK_RUN) scripts/flat_timing.tcl > $(CHECK_BUILD)/flat_bad.log 2>&1; \
	  status=$$?; cat $(CHECK_BUILD)/flat_bad.log; \
	  test $$status -ne 0 || { echo "flat timing passed the cut period"; exit 1; }; \
	  grep -q 'full_rate/slow/setup *FAIL' $(CHECK_BUILD)/flat_bad.log || { echo "setup did not fail on the cut period"; exit 1; }
	@echo "flat timing: the cut period fails as it must"

# Read one copy without its clock tree's parasitics, whose drivers the
# annotation check must report. Only open spare outputs may go unannotated.
CHECK_UNANNOTATED_SPEF := $(CHECK_BUILD)/bad/$(PARTITION)_no_clock_nets.spef

flat-timing-annotation-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	@$(PYTHON) scripts/spef_drop_nets.py --match '^clknet_' \
	  $(call RESULTS,$(PARTITION))/6_final.spef $(CHECK_UNANNOTATED_SPEF)
	@$(CHECK_ENV) CHECK_OUT=$(CHECK_BUILD)/flat_annotation_bad CHECK_CORNERS=slow CHECK_MODES=full_rate \
	  CHECK_SPEF_$(firstword $(PARTITION_COPIES))=$(CHECK_UNANNOTATED_SPEF) $(CHECK_RUN) scripts/flat_timing.tcl > $(CHECK_BUILD)/flat_annotation_bad.log 2>&1; \
	  status=$$?; grep 'parasitics' $(CHECK_BUILD)/flat_annotation_bad.log | tail -1; \
	  test $$status -ne 0 || { echo "flat timing passed a copy without clock parasitics"; exit 1; }; \
	  grep -q 'full_rate/slow/parasitics *FAIL' $(CHECK_BUILD)/flat_annotation_bad.log || { echo "the annotation check did not fail"; exit 1; }
	@echo "flat timing: the copy without clock parasitics fails as it must"

# Scale the clock nets of one partition copy tenfold in R and C, which
# insertion and skew must fail
CHECK_CLOCK_SCALE := 10
CHECK_SCALED_SPEF := $(CHECK_BUILD)/bad/$(PARTITION)_clock_x$(CHECK_CLOCK_SCALE).spef

$(CHECK_SCALED_SPEF): $(call RESULTS,$(PARTITION))/6_final.spef
	@mkdir -p $(dir $@)
	awk -v factor=$(CHECK_CLOCK_SCALE) ' \
	  /^\*NAME_MAP/ { map = 1 } \
	  /^\*(PORTS|D_NET)/ { map = 0 } \
	  map && $$2 ~ /^(clk_core|clknet_.*)$$/ { clock[$$1] = 1 } \
	  /^\*D_NET/ { scale = ($$2 in clock); nets += scale } \
	  /^\*END/ { scale = 0 } \
	  scale && /^[0-9]/ { $$NF = $$NF * factor } \
	  { print } \
	  END { print nets " clock nets scaled" > "/dev/stderr"; if (nets == 0) exit 1 }' $< > $@.tmp
	mv $@.tmp $@

clock-check-bad: $(CHECK_SCALED_SPEF)
	@$(CHECK_ENV) CHECK_OUT=$(CHECK_BUILD)/clock_bad CHECK_CORNERS=slow CHECK_MODES=full_rate \
	  CHECK_SPEF_$(word 3,$(PARTITION_COPIES))=$(CHECK_SCALED_SPEF) $(CHECK_RUN) scripts/clock_check.tcl > $(CHECK_BUILD)/clock_bad.log 2>&1; \
	  status=$$?; cat $(CHECK_BUILD)/clock_bad.log; \
	  test $$status -ne 0 || { echo "clock check passed the scaled partition copy"; exit 1; }; \
	  for item in insertion skew; do \
	    grep -q "full_rate/slow/clk_core $$item *FAIL" $(CHECK_BUILD)/clock_bad.log || { echo "$$item did not fail on the scaled copy"; exit 1; }; \
	done
	@echo "clock check: the scaled partition copy fails as it must"

# Partition clock offsets of the routed top, by the clock tree stage's own
# check, and on a copy whose partition copies take a renamed master, in which
# the check must find no copy of the partition. The flow's run leaves no exit
# status, so each run writes a result file that only a pass leaves.
PARTITION_CLOCK_BUILD := $(abspath $(CHECK_BUILD))/partition_clock
PARTITION_CLOCK_RENAMED := $(PARTITION_CELL)_renamed
PARTITION_CLOCK_RUN = $(call ORFS,$(TOP)) run NUM_CORES=$(CHECK_THREADS) \
  RUN_SCRIPT=$(CURDIR)/scripts/partition_clock_check.tcl \
  PARTITION_CLOCK_SDC=$(abspath $(TOP_RESULTS))/6_final.sdc PARTITION_CLOCK_SPEF=$(abspath $(TOP_RESULTS))/6_final.spef

.PHONY: partition-clock partition-clock-bad

partition-clock:
	@mkdir -p $(PARTITION_CLOCK_BUILD)
	@test -f $(TOP_DEF) || { echo "partition clock: missing $(TOP_DEF)"; exit 1; }
	@$(PARTITION_CLOCK_RUN) RUN_LOG_NAME_STEM=partition_clock PARTITION_CLOCK_DEF=$(abspath $(TOP_DEF)) \
	  PARTITION_CLOCK_RESULT=$(PARTITION_CLOCK_BUILD)/routed.txt > $(PARTITION_CLOCK_BUILD)/routed.log 2>&1; \
	  grep '^partition clock' $(PARTITION_CLOCK_BUILD)/routed.log; \
	  test -f $(PARTITION_CLOCK_BUILD)/routed.txt || { tail -5 $(PARTITION_CLOCK_BUILD)/routed.log; exit 1; }

partition-clock-bad:
	@mkdir -p $(PARTITION_CLOCK_BUILD)/bad
	@test -f $(TOP_DEF) || { echo "partition clock: missing $(TOP_DEF)"; exit 1; }
	@sed 's/^\(  *- [^ ]* \)$(PARTITION_CELL) /\1$(PARTITION_CLOCK_RENAMED) /' $(TOP_DEF) > $(PARTITION_CLOCK_BUILD)/bad/final.def
	@sed -e 's/^MACRO $(PARTITION_CELL)$$/MACRO $(PARTITION_CLOCK_RENAMED)/' -e 's/^END $(PARTITION_CELL)$$/END $(PARTITION_CLOCK_RENAMED)/' \
	  $(PARTITION_DIR)/$(PARTITION_CELL).lef > $(PARTITION_CLOCK_BUILD)/bad/$(PARTITION_CLOCK_RENAMED).lef
	@renamed=$$(grep -c ' $(PARTITION_CLOCK_RENAMED) ' $(PARTITION_CLOCK_BUILD)/bad/final.def); \
	  echo "partition clock bad case: $$renamed copies of $(PARTITION_CELL) renamed $(PARTITION_CLOCK_RENAMED)"; \
	  test $$renamed -eq $(words $(PARTITION_COPIES)) || { echo "partition clock bad case: $(words $(PARTITION_COPIES)) copies wanted"; exit 1; }
	@$(PARTITION_CLOCK_RUN) RUN_LOG_NAME_STEM=partition_clock_bad PARTITION_CLOCK_DEF=$(PARTITION_CLOCK_BUILD)/bad/final.def \
	  PARTITION_CLOCK_LEFS=$(PARTITION_CLOCK_BUILD)/bad/$(PARTITION_CLOCK_RENAMED).lef \
	  PARTITION_CLOCK_RESULT=$(PARTITION_CLOCK_BUILD)/bad.txt > $(PARTITION_CLOCK_BUILD)/bad.log 2>&1; \
	  grep 'partition clock' $(PARTITION_CLOCK_BUILD)/bad.log | head -5; \
	  test ! -f $(PARTITION_CLOCK_BUILD)/bad.txt || { echo "partition clock passed a top with no copy of $(PARTITION_CELL)"; exit 1; }; \
	  grep -q 'partition clock: no copy of $(PARTITION_CELL) in ' $(PARTITION_CLOCK_BUILD)/bad.log \
	    || { tail -5 $(PARTITION_CLOCK_BUILD)/bad.log; echo "partition clock failed the renamed copy for another reason"; exit 1; }
	@echo "partition clock: the top whose copies are of $(PARTITION_CLOCK_RENAMED) fails as it must"
