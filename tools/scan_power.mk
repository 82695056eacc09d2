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

# Routed levels and the typical corner
SCAN_POWER_PARTITION = $(abspath $(call RESULTS,acq_corr))
SCAN_POWER_TOP = $(abspath $(TOP_RESULTS))
SCAN_POWER_LIBS_acq_corr = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(abspath $(BUILD))/kit/$(SRAM)_typ_1p20V_25C.lib
SCAN_POWER_LIBS_burwell_acq = $(SCAN_POWER_LIBS_acq_corr) $(abspath $(BUILD))/acq_corr/acq_corr_typ.lib
SCAN_POWER_COPIES = u_corr0 u_corr1 u_corr2 u_corr3
SCAN_POWER_FEED = signoff/acq_corr_power_sources.toml

SCAN_POWER_INPUTS_acq_corr = $(addprefix $(SCAN_POWER_PARTITION)/6_final.,v odb spef) \
  $(BUILD)/acq_corr/orfs/logs/ihp-sg13g2/acq_corr/base/3_3_place_gp.log \
  $(SCAN_POWER_LIBS_acq_corr) $(SCAN_POWER_FEED) signoff/acq_corr.limits.toml
SCAN_POWER_INPUTS_burwell_acq = $(SCAN_POWER_INPUTS_acq_corr) $(addprefix $(SCAN_POWER_TOP)/6_final.,v odb spef) \
  $(BUILD)/burwell_acq/orfs/logs/ihp-sg13g2/burwell_acq/base/3_3_place_gp.log \
  $(SCAN_POWER_LIBS_burwell_acq) signoff/burwell_acq.limits.toml

# scan-shift's runner for one level, with the activity count into $(2)
SCAN_POWER_SHIFT = SCAN_BUILD=$(abspath $(SCAN_POWER_BUILD))/$(1)/shift \
  SIMULATE="$(SCAN_POWER_WRAP) $(2) -- $(SCAN_POWER_SIM)" PYTHON=$(PYTHON) LEVEL_BUILD=$(abspath $(BUILD)) \
  SCAN_PARTITION_NETLIST=$(SCAN_POWER_PARTITION)/6_final.v SCAN_TOP_NETLIST=$(SCAN_POWER_TOP)/6_final.v \
  $(SCAN_POWER_ROOT)/tests/scan/run_scan.sh

# Pin activity of module $(2) under scope $(3) of the shift's file $(1), into $(4)
SCAN_POWER_PINS = $(PYTHON) $(SCAN_POWER_ROOT)/scripts/scan_activity.py pins --saif $(1) --window $(1).window \
  --scope $(3) --module $(2) --out $(4) \
  --netlist $(if $(filter acq_corr,$(2)),$(SCAN_POWER_PARTITION),$(SCAN_POWER_TOP))/6_final.v

# The measurement of one level: $(1) level, $(2) pin activity, $(3) report,
# then more variables
SCAN_POWER_MEASURE = env SCAN_POWER_LEVEL=$(1) SCAN_POWER_SAIF=$(2) SCAN_POWER_OUT=$(3) \
  SCAN_POWER_ODB=$(if $(filter acq_corr,$(1)),$(SCAN_POWER_PARTITION),$(SCAN_POWER_TOP))/6_final.odb \
  SCAN_POWER_SPEF=$(if $(filter acq_corr,$(1)),$(SCAN_POWER_PARTITION),$(SCAN_POWER_TOP))/6_final.spef \
  SCAN_POWER_SDC=constraints/$(1)_scan_shift.sdc SCAN_POWER_LIBS="$(SCAN_POWER_LIBS_$(1))" \
  SCAN_POWER_CLOCK=scan_clk SCAN_POWER_LIMITS=signoff/$(1).limits.toml

SCAN_POWER_CHECK_INPUTS = for file in $(SCAN_POWER_INPUTS_$(1)); do \
    test -f $$file || { echo "scan power: missing $$file"; exit 1; }; done

.PHONY: scan-power scan-power-bad scan-power-acq_corr scan-power-burwell_acq

scan-power:
	@passed=0; failed=0; \
	for level in acq_corr burwell_acq; do \
	    rm -f $(SCAN_POWER_BUILD)/$$level.txt; \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory scan-power-$$level; \
	    echo "scan power: $$level took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "scan power summary:"; \
	for level in acq_corr burwell_acq; do \
	    line=$$(grep "^scan power: $$level " $(SCAN_POWER_BUILD)/$$level.txt 2>/dev/null); \
	    if [ -z "$$line" ]; then line="scan power: $$level: no measurement: FAIL"; fi; \
	    echo "$$line"; \
	    case "$$line" in *": PASS") passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

scan-power-acq_corr:
	@$(call SCAN_POWER_CHECK_INPUTS,acq_corr)
	rm -rf $(SCAN_POWER_BUILD)/acq_corr && mkdir -p $(SCAN_POWER_BUILD)/acq_corr
	$(call SCAN_POWER_SHIFT,acq_corr,$(abspath $(SCAN_POWER_BUILD))/acq_corr/shift.saif) partition
	$(call SCAN_POWER_PINS,$(SCAN_POWER_BUILD)/acq_corr/shift.saif,acq_corr,scan_tb/dut,$(SCAN_POWER_BUILD)/acq_corr/pins.saif)
	$(call SCAN_POWER_MEASURE,acq_corr,$(SCAN_POWER_BUILD)/acq_corr/pins.saif,$(SCAN_POWER_BUILD)/acq_corr.txt) \
	  SCAN_POWER_WINDOW=$(SCAN_POWER_BUILD)/acq_corr/shift.saif.window \
	  SCAN_POWER_SOURCES=$(SCAN_POWER_FEED) SCAN_POWER_WORK=$(SCAN_POWER_BUILD)/acq_corr \
	  $(SCAN_POWER_RUN) scripts/scan_power.tcl > $(SCAN_POWER_BUILD)/acq_corr/measure.log 2>&1 \
	  || { tail -n 20 $(SCAN_POWER_BUILD)/acq_corr/measure.log; exit 1; }
	@cat $(SCAN_POWER_BUILD)/acq_corr.txt

# The copies are measured on the partition's database, each on its own part
# of the top's shift, with no load at their outputs, whose wires are the top's.
scan-power-burwell_acq:
	@$(call SCAN_POWER_CHECK_INPUTS,burwell_acq)
	rm -rf $(SCAN_POWER_BUILD)/burwell_acq && mkdir -p $(SCAN_POWER_BUILD)/burwell_acq
	$(call SCAN_POWER_SHIFT,burwell_acq,$(abspath $(SCAN_POWER_BUILD))/burwell_acq/shift.saif) top
	$(call SCAN_POWER_PINS,$(SCAN_POWER_BUILD)/burwell_acq/shift.saif,burwell_acq,scan_tb/dut,$(SCAN_POWER_BUILD)/burwell_acq/pins.saif)
	@for copy in $(SCAN_POWER_COPIES); do \
	    $(call SCAN_POWER_PINS,$(SCAN_POWER_BUILD)/burwell_acq/shift.saif,acq_corr,scan_tb/dut/$$copy,$(SCAN_POWER_BUILD)/burwell_acq/$$copy.pins.saif) \
	      || exit 1; \
	    $(call SCAN_POWER_MEASURE,acq_corr,$(SCAN_POWER_BUILD)/burwell_acq/$$copy.pins.saif,$(SCAN_POWER_BUILD)/burwell_acq/$$copy.power) \
	      SCAN_POWER_WINDOW=$(SCAN_POWER_BUILD)/burwell_acq/shift.saif.window SCAN_POWER_COPY=1 \
	      $(SCAN_POWER_RUN) scripts/scan_power.tcl > $(SCAN_POWER_BUILD)/burwell_acq/$$copy.log 2>&1 \
	      || { tail -n 20 $(SCAN_POWER_BUILD)/burwell_acq/$$copy.log; exit 1; }; \
	    grep '^scan power: copy' $(SCAN_POWER_BUILD)/burwell_acq/$$copy.log; \
	done
	$(call SCAN_POWER_MEASURE,burwell_acq,$(SCAN_POWER_BUILD)/burwell_acq/pins.saif,$(SCAN_POWER_BUILD)/burwell_acq.txt) \
	  SCAN_POWER_WINDOW=$(SCAN_POWER_BUILD)/burwell_acq/shift.saif.window \
	  SCAN_POWER_COPIES="$(foreach copy,$(SCAN_POWER_COPIES),$(copy)=$(SCAN_POWER_BUILD)/burwell_acq/$(copy).power)" \
	  SCAN_POWER_WORK=$(SCAN_POWER_BUILD)/burwell_acq \
	  $(SCAN_POWER_RUN) scripts/scan_power.tcl > $(SCAN_POWER_BUILD)/burwell_acq/measure.log 2>&1 \
	  || { tail -n 20 $(SCAN_POWER_BUILD)/burwell_acq/measure.log; exit 1; }
	@cat $(SCAN_POWER_BUILD)/burwell_acq.txt

# Bad input: the partition's shift with every toggle count multiplied by
# SCAN_POWER_BAD_SCALE, which lifts its dynamic power, and the drop with it,
# about that many times. The drop must then fail the limit, and the run must
# end with an IR failure, not a missing input.
SCAN_POWER_BAD_SCALE = 200

scan-power-bad:
	@$(call SCAN_POWER_CHECK_INPUTS,acq_corr)
	@rm -rf $(SCAN_POWER_BUILD)/bad && mkdir -p $(SCAN_POWER_BUILD)/bad
	$(call SCAN_POWER_SHIFT,bad,$(abspath $(SCAN_POWER_BUILD))/bad/shift.saif) partition
	$(call SCAN_POWER_PINS,$(SCAN_POWER_BUILD)/bad/shift.saif,acq_corr,scan_tb/dut,$(SCAN_POWER_BUILD)/bad/pins.saif) \
	  --toggle-scale $(SCAN_POWER_BAD_SCALE)
	@$(call SCAN_POWER_MEASURE,acq_corr,$(SCAN_POWER_BUILD)/bad/pins.saif,$(SCAN_POWER_BUILD)/bad/acq_corr.txt) \
	  SCAN_POWER_WINDOW=$(SCAN_POWER_BUILD)/bad/shift.saif.window \
	  SCAN_POWER_SOURCES=$(SCAN_POWER_FEED) SCAN_POWER_WORK=$(SCAN_POWER_BUILD)/bad \
	  $(SCAN_POWER_RUN) scripts/scan_power.tcl > $(SCAN_POWER_BUILD)/bad/measure.log 2>&1; \
	  status=$$?; grep -E '^(power:|IR |scan power:)' $(SCAN_POWER_BUILD)/bad/measure.log; \
	  if [ $$status -eq 1 ] && grep -qE '^IR V(DD|SS): .*: FAIL$$' $(SCAN_POWER_BUILD)/bad/measure.log && \
	     grep -qE '^scan power: acq_corr .*: FAIL$$' $(SCAN_POWER_BUILD)/bad/measure.log; then \
	      echo "scan power: the shift's activity scaled by $(SCAN_POWER_BAD_SCALE) fails the drop limit, as it must"; \
	      echo "1 passed, 0 failed"; \
	  else \
	      echo "scan power: the scaled activity did not fail the drop limit (exit $$status)"; \
	      echo "0 passed, 1 failed"; exit 1; \
	  fi
