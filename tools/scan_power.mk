# Scan shift power and IR drop

# The routed files are read where the layout left them and are no
# prerequisites, so a missing file fails the run and starts no layout.
SCAN_POWER_BUILD ?= $(BUILD)/scan_power$(TOP_SUFFIX)
SCAN_POWER_THREADS ?= 4
SCAN_POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_POWER_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(SCAN_POWER_THREADS) -exit
PYTHON ?= python3

# Poppy runs the shift as scan-shift does (tools/sim.mk), and counts the
# activity of the level's nets from the given time on (in the bench's 1 ps
# step). The wrapper puts that time two cycles after the longest chain is full.
SCAN_POWER_SIM = poppy sim --threads 3 --seed 1 +define+FUNCTIONAL -nospecify --top scan_tb
SCAN_POWER_SETTLE = 2
# The options go comma separated, since the runner splits SIMULATE at blanks.
SCAN_POWER_ACTIVITY = --activity,{saif},--activity-scope,{scope},--activity-from,{from}
SCAN_POWER_WRAP = $(PYTHON) $(SCAN_POWER_ROOT)/scripts/scan_activity.py simulate \
  --options=$(SCAN_POWER_ACTIVITY) --scope scan_tb.dut --period-ns 40 --drive-ns 50 \
  --settle $(SCAN_POWER_SETTLE) --saif

# Routed levels of the chosen top and the typical corner
SCAN_POWER_PARTITION = $(abspath $(call RESULTS,$(PARTITION)))
SCAN_POWER_TOP = $(abspath $(TOP_RESULTS))
SCAN_POWER_RESULTS_$(PARTITION) = $(SCAN_POWER_PARTITION)
SCAN_POWER_RESULTS_$(TOP) = $(SCAN_POWER_TOP)
SCAN_POWER_LIBS_$(PARTITION) = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(abspath $(BUILD))/kit/$(SRAM)_typ_1p20V_25C.lib
SCAN_POWER_LIBS_$(TOP) = $(SCAN_POWER_LIBS_$(PARTITION)) $(abspath $(PARTITION_DIR))/$(PARTITION_CELL)_typ.lib
SCAN_POWER_COPIES = $(PARTITION_COPIES)
SCAN_POWER_FEED = signoff/$(PARTITION)_power_sources.toml

SCAN_POWER_INPUTS_$(PARTITION) = $(addprefix $(SCAN_POWER_PARTITION)/6_final.,v odb spef) \
  $(BUILD)/$(PARTITION)/orfs/logs/ihp-sg13g2/$(PARTITION)/base/3_3_place_gp.log \
  $(SCAN_POWER_LIBS_$(PARTITION)) signoff/$(PARTITION).limits.toml
SCAN_POWER_INPUTS_$(TOP) = $(SCAN_POWER_INPUTS_$(PARTITION)) $(addprefix $(SCAN_POWER_TOP)/6_final.,v odb spef) \
  $(BUILD)/$(TOP)/orfs/logs/ihp-sg13g2/$(TOP)/base/3_3_place_gp.log \
  $(SCAN_POWER_LIBS_$(TOP)) signoff/$(TOP).limits.toml

# scan-shift's runner for one level, with the activity count into $(2)
SCAN_POWER_SHIFT = SCAN_BUILD=$(abspath $(SCAN_POWER_BUILD))/$(1)/shift \
  SIMULATE="$(SCAN_POWER_WRAP) $(2) -- $(SCAN_POWER_SIM)" PYTHON=$(PYTHON) LEVEL_BUILD=$(abspath $(BUILD)) \
  SCAN_PARTITION_NETLIST=$(SCAN_POWER_PARTITION)/6_final.v SCAN_TOP_NETLIST=$(SCAN_POWER_TOP)/6_final.v \
  $(SCAN_LEVELS_ENV) $(SCAN_POWER_ROOT)/tests/scan/run_scan.sh

# Pin activity of level $(2) under scope $(3) of the shift's file $(1), into $(4)
SCAN_POWER_PINS = $(PYTHON) $(SCAN_POWER_ROOT)/scripts/scan_activity.py pins --saif $(1) --window $(1).window \
  --scope $(3) --module $(call MODULE,$(2)) --out $(4) --netlist $(SCAN_POWER_RESULTS_$(2))/6_final.v

# The measurement of one level: $(1) level, $(2) pin activity, $(3) report,
# then more variables
SCAN_POWER_MEASURE = env SCAN_POWER_LEVEL=$(1) SCAN_POWER_MODULE=$(call MODULE,$(1)) SCAN_POWER_SAIF=$(2) SCAN_POWER_OUT=$(3) \
  SCAN_POWER_ODB=$(SCAN_POWER_RESULTS_$(1))/6_final.odb SCAN_POWER_SPEF=$(SCAN_POWER_RESULTS_$(1))/6_final.spef \
  SCAN_POWER_SDC=constraints/$(call MODULE,$(1))_scan_shift.sdc SCAN_POWER_LIBS="$(SCAN_POWER_LIBS_$(1))" \
  SCAN_POWER_CLOCK=scan_clk SCAN_POWER_LIMITS=signoff/$(1).limits.toml

# The top's run reads the partition's database for its copies, and only
# the partition's own run takes the feed points.
SCAN_POWER_CHECK_INPUTS = for file in $(SCAN_POWER_INPUTS_$(1)) $(2); do \
    test -f $$file || { echo "scan power: missing $$file"; exit 1; }; done

.PHONY: scan-power scan-power-bad scan-power-$(PARTITION) scan-power-$(TOP)

scan-power:
	@passed=0; failed=0; \
	for level in $(PARTITION) $(TOP); do \
	    rm -f $(SCAN_POWER_BUILD)/$$level.txt; \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory scan-power-$$level; \
	    echo "scan power: $$level took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "scan power summary:"; \
	for level in $(PARTITION) $(TOP); do \
	    line=$$(grep "^scan power: $$level " $(SCAN_POWER_BUILD)/$$level.txt 2>/dev/null); \
	    if [ -z "$$line" ]; then line="scan power: $$level: no measurement: FAIL"; fi; \
	    echo "$$line"; \
	    case "$$line" in *": PASS") passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

scan-power-$(PARTITION):
	@$(call SCAN_POWER_CHECK_INPUTS,$(PARTITION),$(SCAN_POWER_FEED))
	rm -rf $(SCAN_POWER_BUILD)/$(PARTITION) && mkdir -p $(SCAN_POWER_BUILD)/$(PARTITION)
	$(call SCAN_POWER_SHIFT,$(PARTITION),$(abspath $(SCAN_POWER_BUILD))/$(PARTITION)/shift.saif) partition
	$(call SCAN_POWER_PINS,$(SCAN_POWER_BUILD)/$(PARTITION)/shift.saif,$(PARTITION),scan_tb/dut,$(SCAN_POWER_BUILD)/$(PARTITION)/pins.saif)
	$(call SCAN_POWER_MEASURE,$(PARTITION),$(SCAN_POWER_BUILD)/$(PARTITION)/pins.saif,$(SCAN_POWER_BUILD)/$(PARTITION).txt) \
	  SCAN_POWER_WINDOW=$(SCAN_POWER_BUILD)/$(PARTITION)/shift.saif.window \
	  SCAN_POWER_SOURCES=$(SCAN_POWER_FEED) SCAN_POWER_WORK=$(SCAN_POWER_BUILD)/$(PARTITION) \
	  $(SCAN_POWER_RUN) scripts/scan_power.tcl > $(SCAN_POWER_BUILD)/$(PARTITION)/measure.log 2>&1 \
	  || { tail -n 20 $(SCAN_POWER_BUILD)/$(PARTITION)/measure.log; exit 1; }
	@cat $(SCAN_POWER_BUILD)/$(PARTITION).txt

# The copies are measured on the partition's database, each on its own part
# of the top's shift, with no load at their outputs, whose wires are the top's.
scan-power-$(TOP):
	@$(call SCAN_POWER_CHECK_INPUTS,$(TOP))
	rm -rf $(SCAN_POWER_BUILD)/$(TOP) && mkdir -p $(SCAN_POWER_BUILD)/$(TOP)
	$(call SCAN_POWER_SHIFT,$(TOP),$(abspath $(SCAN_POWER_BUILD))/$(TOP)/shift.saif) top
	$(call SCAN_POWER_PINS,$(SCAN_POWER_BUILD)/$(TOP)/shift.saif,$(TOP),scan_tb/dut,$(SCAN_POWER_BUILD)/$(TOP)/pins.saif)
	@for copy in $(SCAN_POWER_COPIES); do \
	    $(call SCAN_POWER_PINS,$(SCAN_POWER_BUILD)/$(TOP)/shift.saif,$(PARTITION),scan_tb/dut/$$copy,$(SCAN_POWER_BUILD)/$(TOP)/$$copy.pins.saif) \
	      || exit 1; \
	    $(call SCAN_POWER_MEASURE,$(PARTITION),$(SCAN_POWER_BUILD)/$(TOP)/$$copy.pins.saif,$(SCAN_POWER_BUILD)/$(TOP)/$$copy.power) \
	      SCAN_POWER_WINDOW=$(SCAN_POWER_BUILD)/$(TOP)/shift.saif.window SCAN_POWER_COPY=1 \
	      $(SCAN_POWER_RUN) scripts/scan_power.tcl > $(SCAN_POWER_BUILD)/$(TOP)/$$copy.log 2>&1 \
	      || { tail -n 20 $(SCAN_POWER_BUILD)/$(TOP)/$$copy.log; exit 1; }; \
	    grep '^scan power: copy' $(SCAN_POWER_BUILD)/$(TOP)/$$copy.log; \
	done
	$(call SCAN_POWER_MEASURE,$(TOP),$(SCAN_POWER_BUILD)/$(TOP)/pins.saif,$(SCAN_POWER_BUILD)/$(TOP).txt) \
	  SCAN_POWER_WINDOW=$(SCAN_POWER_BUILD)/$(TOP)/shift.saif.window \
	  SCAN_POWER_COPIES="$(foreach copy,$(SCAN_POWER_COPIES),$(copy)=$(SCAN_POWER_BUILD)/$(TOP)/$(copy).power)" \
	  SCAN_POWER_WORK=$(SCAN_POWER_BUILD)/$(TOP) \
	  $(SCAN_POWER_RUN) scripts/scan_power.tcl > $(SCAN_POWER_BUILD)/$(TOP)/measure.log 2>&1 \
	  || { tail -n 20 $(SCAN_POWER_BUILD)/$(TOP)/measure.log; exit 1; }
	@cat $(SCAN_POWER_BUILD)/$(TOP).txt

# Bad input: the partition's shift with every toggle count multiplied by
# SCAN_POWER_BAD_SCALE, which lifts its dynamic power, and the drop with it,
# about that many times. The drop must then fail the limit, and the run must
# end with an IR failure, not a missing input.
SCAN_POWER_BAD_SCALE = 200

scan-power-bad:
	@$(call SCAN_POWER_CHECK_INPUTS,$(PARTITION),$(SCAN_POWER_FEED))
	@rm -rf $(SCAN_POWER_BUILD)/bad && mkdir -p $(SCAN_POWER_BUILD)/bad
	$(call SCAN_POWER_SHIFT,bad,$(abspath $(SCAN_POWER_BUILD))/bad/shift.saif) partition
	$(call SCAN_POWER_PINS,$(SCAN_POWER_BUILD)/bad/shift.saif,$(PARTITION),scan_tb/dut,$(SCAN_POWER_BUILD)/bad/pins.saif) \
	  --toggle-scale $(SCAN_POWER_BAD_SCALE)
	@$(call SCAN_POWER_MEASURE,$(PARTITION),$(SCAN_POWER_BUILD)/bad/pins.saif,$(SCAN_POWER_BUILD)/bad/$(PARTITION).txt) \
	  SCAN_POWER_WINDOW=$(SCAN_POWER_BUILD)/bad/shift.saif.window \
	  SCAN_POWER_SOURCES=$(SCAN_POWER_FEED) SCAN_POWER_WORK=$(SCAN_POWER_BUILD)/bad \
	  $(SCAN_POWER_RUN) scripts/scan_power.tcl > $(SCAN_POWER_BUILD)/bad/measure.log 2>&1; \
	  status=$$?; grep -E '^(power:|IR |scan power:)' $(SCAN_POWER_BUILD)/bad/measure.log; \
	  if [ $$status -eq 1 ] && grep -qE '^IR V(DD|SS): .*: FAIL$$' $(SCAN_POWER_BUILD)/bad/measure.log && \
	     grep -qE '^scan power: $(PARTITION) .*: FAIL$$' $(SCAN_POWER_BUILD)/bad/measure.log; then \
	      echo "scan power: the shift's activity scaled by $(SCAN_POWER_BAD_SCALE) fails the drop limit, as it must"; \
	      echo "1 passed, 0 failed"; \
	  else \
	      echo "scan power: the scaled activity did not fail the drop limit (exit $$status)"; \
	      echo "0 passed, 1 failed"; exit 1; \
	  fi
