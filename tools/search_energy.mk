# Energy per full search in each rate mode

# The routed files are read where the layout left them and are no
# prerequisites, so a missing file fails the run and starts no layout.
SEARCH_ENERGY_BUILD ?= $(BUILD)/search_energy$(TOP_SUFFIX)
SEARCH_ENERGY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SEARCH_ENERGY_MODES := full_rate reduced_power
SEARCH_ENERGY_TOOL = $(PYTHON) $(SEARCH_ENERGY_ROOT)/scripts/search_energy.py
PYTHON ?= python3

# Both modes run side by side, so each takes two of the four threads.
SEARCH_ENERGY_THREADS ?= 2
SEARCH_ENERGY_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(SEARCH_ENERGY_THREADS) -exit

# Poppy runs the workload on the routed netlists, untimed on the kit's cell
# models from X. FUNCTIONAL selects the SRAM model's untimed branch. The
# bench's defines and files come from the top's design file.
SEARCH_ENERGY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SEARCH_ENERGY_MODELS := $(foreach model,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_sram/verilog/$(SRAM).v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v,-v $(SEARCH_ENERGY_KIT)/$(model))
SEARCH_ENERGY_PARTITION = $(abspath $(call RESULTS,$(PARTITION)))
SEARCH_ENERGY_TOP = $(abspath $(TOP_RESULTS))
SEARCH_ENERGY_NETLISTS = $(SEARCH_ENERGY_PARTITION)/6_final.v $(SEARCH_ENERGY_TOP)/6_final.v
SEARCH_ENERGY_SIM = poppy sim --threads $(SEARCH_ENERGY_THREADS) --seed 1 +define+FUNCTIONAL -nospecify --top burwell_acq_tb \
  $(shell $(SEARCH_ENERGY_TOOL) bench --design $(TOP_DESIGN) --defines '$(DEFINES_$(TOP))') \
  $(SEARCH_ENERGY_NETLISTS) $(SEARCH_ENERGY_MODELS) +test=workload

# A windowed run counts the activity under the top from the window's start
# and is stopped at its end, which Poppy ends with exit status 1 and a
# status file of 'stopped 0' (no errors) and 'timeout' at the last step.
SEARCH_ENERGY_WINDOWED = --activity $(1)/activity.saif --activity-scope burwell_acq_tb.dut \
  --activity-from $$($(SEARCH_ENERGY_TOOL) field $(1).window from_ps) \
  -timeout $$($(SEARCH_ENERGY_TOOL) field $(1).window to_ps) --status $(1)/status --status-ended
SEARCH_ENERGY_STOPPED = sed -n 1p $(1)/status | grep -qx 'stopped 0' && sed -n 2p $(1)/status | grep -q '^timeout [0-9]*$$'

# Levels, views and constraints at the typical corner
SEARCH_ENERGY_RESULTS_$(PARTITION) = $(SEARCH_ENERGY_PARTITION)
SEARCH_ENERGY_RESULTS_$(TOP) = $(SEARCH_ENERGY_TOP)
SEARCH_ENERGY_CORNER := typ_1p20V_25C
SEARCH_ENERGY_LIBS_$(PARTITION) = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SEARCH_ENERGY_CORNER).lib \
  $(abspath $(BUILD))/kit/$(SRAM)_$(SEARCH_ENERGY_CORNER).lib
SEARCH_ENERGY_LIBS_$(TOP) = $(SEARCH_ENERGY_LIBS_$(PARTITION)) $(abspath $(PARTITION_DIR))/$(PARTITION_CELL)_typ.lib
SEARCH_ENERGY_COPIES = $(PARTITION_COPIES)
SEARCH_ENERGY_INPUTS = $(foreach level,$(PARTITION) $(TOP),$(addprefix $(SEARCH_ENERGY_RESULTS_$(level))/6_final.,v odb spef) \
  $(SEARCH_ENERGY_LIBS_$(level)) $(foreach mode,$(SEARCH_ENERGY_MODES),constraints/$(call MODULE,$(level))_$(mode).sdc)) \
  $(TOP_DESIGN)

# Pin activity of level $(2) under scope $(3) of the window's file in $(1), into $(4)
SEARCH_ENERGY_PINS = $(PYTHON) $(SEARCH_ENERGY_ROOT)/scripts/scan_activity.py pins --saif $(1)/activity.saif \
  --window $(1).window --scope $(3) --module $(call MODULE,$(2)) --netlist $(SEARCH_ENERGY_RESULTS_$(2))/6_final.v --out $(4)

# The measurement of level $(1) in mode $(2) on pin activity $(3), into $(4)
SEARCH_ENERGY_MEASURE = env SEARCH_ENERGY_LEVEL=$(1) SEARCH_ENERGY_MODULE=$(call MODULE,$(1)) SEARCH_ENERGY_MODE=$(2) \
  SEARCH_ENERGY_ODB=$(SEARCH_ENERGY_RESULTS_$(1))/6_final.odb SEARCH_ENERGY_SPEF=$(SEARCH_ENERGY_RESULTS_$(1))/6_final.spef \
  SEARCH_ENERGY_SDC=constraints/$(call MODULE,$(1))_$(2).sdc SEARCH_ENERGY_LIBS="$(SEARCH_ENERGY_LIBS_$(1))" \
  SEARCH_ENERGY_SAIF=$(3) SEARCH_ENERGY_OUT=$(4) SEARCH_ENERGY_WINDOW=$(SEARCH_ENERGY_BUILD)/$(2).window

.PHONY: search-energy search-energy-bad $(addprefix search-energy-,$(SEARCH_ENERGY_MODES))

search-energy:
	@for file in $(SEARCH_ENERGY_INPUTS); do test -f $$file || { echo "search energy: missing $$file"; exit 1; }; done
	rm -rf $(SEARCH_ENERGY_BUILD) && mkdir -p $(SEARCH_ENERGY_BUILD)
	@echo "search energy: workload run of $(TOP) on its routed netlists"
	@start=$$(date +%s); \
	$(SEARCH_ENERGY_SIM) > $(SEARCH_ENERGY_BUILD)/full.log 2>&1 || { tail -n 20 $(SEARCH_ENERGY_BUILD)/full.log; exit 1; }; \
	echo "search energy: workload run took $$(( $$(date +%s) - start )) s"
	$(SEARCH_ENERGY_TOOL) windows --log $(SEARCH_ENERGY_BUILD)/full.log --design $(TOP_DESIGN) \
	  --defines '$(DEFINES_$(TOP))' --out-dir $(SEARCH_ENERGY_BUILD)
	$(MAKE) --no-print-directory -j 2 $(addprefix search-energy-,$(SEARCH_ENERGY_MODES))
	$(SEARCH_ENERGY_TOOL) report --level $(TOP) --corner $(SEARCH_ENERGY_CORNER) \
	  $(foreach mode,$(SEARCH_ENERGY_MODES),--window $(mode)=$(SEARCH_ENERGY_BUILD)/$(mode).window \
	    --power $(mode)=$(SEARCH_ENERGY_BUILD)/$(mode)/$(TOP).power) \
	  $(foreach level,$(TOP) $(PARTITION),--netlist $(level)=$(SEARCH_ENERGY_RESULTS_$(level))/6_final.v) \
	  --signoff $(BUILD)/signoff/$(TOP)/report.json --partition-signoff $(BUILD)/signoff/$(PARTITION)/report.json \
	  --out $(SEARCH_ENERGY_BUILD)/search_energy.rst
	@cat $(SEARCH_ENERGY_BUILD)/search_energy.rst

# One mode: the windowed run, the pin activity of the top and of each copy,
# then each copy's power on the partition's database and the top's with them.
# The copies' outputs get no load, because their wires are the top's.
$(addprefix search-energy-,$(SEARCH_ENERGY_MODES)): search-energy-%:
	@rm -rf $(SEARCH_ENERGY_BUILD)/$* && mkdir -p $(SEARCH_ENERGY_BUILD)/$*
	@echo "search energy: $* window run"
	@start=$$(date +%s); \
	$(SEARCH_ENERGY_SIM) $(call SEARCH_ENERGY_WINDOWED,$(SEARCH_ENERGY_BUILD)/$*) > $(SEARCH_ENERGY_BUILD)/$*/run.log 2>&1; \
	status=$$?; \
	echo "search energy: $* window run took $$(( $$(date +%s) - start )) s, exit status $$status"; \
	$(call SEARCH_ENERGY_STOPPED,$(SEARCH_ENERGY_BUILD)/$*) \
	  || { tail -n 20 $(SEARCH_ENERGY_BUILD)/$*/run.log; echo "search energy: the $* run did not end at the window's end"; exit 1; }
	$(SEARCH_ENERGY_TOOL) check-run --window $(SEARCH_ENERGY_BUILD)/$*.window --log $(SEARCH_ENERGY_BUILD)/$*/run.log \
	  --saif $(SEARCH_ENERGY_BUILD)/$*/activity.saif
	$(call SEARCH_ENERGY_PINS,$(SEARCH_ENERGY_BUILD)/$*,$(TOP),burwell_acq_tb/dut,$(SEARCH_ENERGY_BUILD)/$*/$(TOP).pins.saif)
	@for copy in $(SEARCH_ENERGY_COPIES); do \
	  $(call SEARCH_ENERGY_PINS,$(SEARCH_ENERGY_BUILD)/$*,$(PARTITION),burwell_acq_tb/dut/$$copy,$(SEARCH_ENERGY_BUILD)/$*/$$copy.pins.saif) \
	    || exit 1; \
	  $(call SEARCH_ENERGY_MEASURE,$(PARTITION),$*,$(SEARCH_ENERGY_BUILD)/$*/$$copy.pins.saif,$(SEARCH_ENERGY_BUILD)/$*/$$copy.power) \
	    SEARCH_ENERGY_COPY=1 $(SEARCH_ENERGY_RUN) scripts/search_energy.tcl > $(SEARCH_ENERGY_BUILD)/$*/$$copy.log 2>&1 \
	    || { tail -n 20 $(SEARCH_ENERGY_BUILD)/$*/$$copy.log; exit 1; }; \
	  grep '^search energy: copy' $(SEARCH_ENERGY_BUILD)/$*/$$copy.log; \
	done
	$(call SEARCH_ENERGY_MEASURE,$(TOP),$*,$(SEARCH_ENERGY_BUILD)/$*/$(TOP).pins.saif,$(SEARCH_ENERGY_BUILD)/$*/$(TOP).power) \
	  SEARCH_ENERGY_COPIES="$(SEARCH_ENERGY_COPIES)" SEARCH_ENERGY_COPY_DIR=$(SEARCH_ENERGY_BUILD)/$* \
	  $(SEARCH_ENERGY_RUN) scripts/search_energy.tcl > $(SEARCH_ENERGY_BUILD)/$*/$(TOP).log 2>&1 \
	  || { tail -n 20 $(SEARCH_ENERGY_BUILD)/$*/$(TOP).log; exit 1; }
	@grep '^search energy: $(TOP)' $(SEARCH_ENERGY_BUILD)/$*/$(TOP).log

# Bad inputs, each of which the measurement must refuse for its own reason:
# the full run's log with the two-pass full_rate note moved before the
# window's start, a full_rate window file whose end lies before its start,
# and the full_rate run with the activity of copy u_corr3 taken away. They
# read the files of the last search-energy run.
SEARCH_ENERGY_BAD := $(SEARCH_ENERGY_BUILD)/bad
SEARCH_ENERGY_BAD_COPY := u_corr3
SEARCH_ENERGY_BAD_NOTE := s/^\[ *[0-9.]+ us\] (workload: full_rate search of 2 passes)/[   500.000 us] \1/

search-energy-bad:
	@for file in full.log full_rate.window full_rate/$(TOP).pins.saif $(foreach copy,$(SEARCH_ENERGY_COPIES),full_rate/$(copy).power); do \
	  test -f $(SEARCH_ENERGY_BUILD)/$$file || { echo "search energy bad: missing $(SEARCH_ENERGY_BUILD)/$$file, run make search-energy first"; \
	    echo "0 passed, 3 failed"; exit 1; }; \
	done
	@rm -rf $(SEARCH_ENERGY_BAD) && mkdir -p $(SEARCH_ENERGY_BAD)/windows $(SEARCH_ENERGY_BAD)/copies
	@passed=0; failed=0; \
	sed -E '$(SEARCH_ENERGY_BAD_NOTE)' $(SEARCH_ENERGY_BUILD)/full.log > $(SEARCH_ENERGY_BAD)/full.log; \
	if cmp -s $(SEARCH_ENERGY_BUILD)/full.log $(SEARCH_ENERGY_BAD)/full.log; then \
	  echo "search energy bad: the note of the two-pass full_rate search was not moved"; failed=$$((failed + 1)); \
	elif $(SEARCH_ENERGY_TOOL) windows --log $(SEARCH_ENERGY_BAD)/full.log --design $(TOP_DESIGN) \
	    --defines '$(DEFINES_$(TOP))' --out-dir $(SEARCH_ENERGY_BAD)/windows > $(SEARCH_ENERGY_BAD)/windows.log 2>&1; then \
	  echo "search energy bad: a full_rate window that ends before it starts was taken"; failed=$$((failed + 1)); \
	elif grep -q '^search energy: the full_rate window ends at 500.000 us, before it starts at ' $(SEARCH_ENERGY_BAD)/windows.log; then \
	  cat $(SEARCH_ENERGY_BAD)/windows.log; echo "search energy bad: a note moved before the window's start is refused"; \
	  passed=$$((passed + 1)); \
	else \
	  cat $(SEARCH_ENERGY_BAD)/windows.log; echo "search energy bad: the moved note failed for another reason"; failed=$$((failed + 1)); \
	fi; \
	$(SEARCH_ENERGY_TOOL) reverse $(SEARCH_ENERGY_BUILD)/full_rate.window $(SEARCH_ENERGY_BAD)/full_rate.window || exit 1; \
	if $(call SEARCH_ENERGY_MEASURE,$(TOP),full_rate,$(SEARCH_ENERGY_BUILD)/full_rate/$(TOP).pins.saif,$(SEARCH_ENERGY_BAD)/window.power) \
	    SEARCH_ENERGY_WINDOW=$(SEARCH_ENERGY_BAD)/full_rate.window \
	    SEARCH_ENERGY_COPIES="$(SEARCH_ENERGY_COPIES)" SEARCH_ENERGY_COPY_DIR=$(SEARCH_ENERGY_BUILD)/full_rate \
	    $(SEARCH_ENERGY_RUN) scripts/search_energy.tcl > $(SEARCH_ENERGY_BAD)/window.log 2>&1; then \
	  echo "search energy bad: the measurement took a window that ends before it starts"; failed=$$((failed + 1)); \
	elif grep -q '^search energy: the full_rate window ends at .*, before it starts at ' $(SEARCH_ENERGY_BAD)/window.log; then \
	  grep '^search energy:' $(SEARCH_ENERGY_BAD)/window.log; echo "search energy bad: a reversed window file is refused"; \
	  passed=$$((passed + 1)); \
	else \
	  tail -n 5 $(SEARCH_ENERGY_BAD)/window.log; echo "search energy bad: the reversed window failed for another reason"; failed=$$((failed + 1)); \
	fi; \
	for copy in $(filter-out $(SEARCH_ENERGY_BAD_COPY),$(SEARCH_ENERGY_COPIES)); do \
	  cp $(SEARCH_ENERGY_BUILD)/full_rate/$$copy.power $(SEARCH_ENERGY_BAD)/copies/; \
	done; \
	if $(call SEARCH_ENERGY_MEASURE,$(TOP),full_rate,$(SEARCH_ENERGY_BUILD)/full_rate/$(TOP).pins.saif,$(SEARCH_ENERGY_BAD)/copy.power) \
	    SEARCH_ENERGY_COPIES="$(SEARCH_ENERGY_COPIES)" SEARCH_ENERGY_COPY_DIR=$(SEARCH_ENERGY_BAD)/copies \
	    $(SEARCH_ENERGY_RUN) scripts/search_energy.tcl > $(SEARCH_ENERGY_BAD)/copy.log 2>&1; then \
	  echo "search energy bad: the top was measured without the activity of $(SEARCH_ENERGY_BAD_COPY)"; failed=$$((failed + 1)); \
	elif grep -qx 'search energy: missing $(SEARCH_ENERGY_BAD)/copies/$(SEARCH_ENERGY_BAD_COPY).power' $(SEARCH_ENERGY_BAD)/copy.log; then \
	  grep '^search energy:' $(SEARCH_ENERGY_BAD)/copy.log; echo "search energy bad: the top without $(SEARCH_ENERGY_BAD_COPY)'s activity is refused"; \
	  passed=$$((passed + 1)); \
	else \
	  tail -n 5 $(SEARCH_ENERGY_BAD)/copy.log; echo "search energy bad: the missing copy failed for another reason"; failed=$$((failed + 1)); \
	fi; \
	echo "search energy bad: $$passed of 3 bad inputs refused as they must"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
