# Clock mux check on the routed top's loads

MUX_ROUTED_BUILD ?= $(abspath $(BUILD))/routed_check$(TOP_SUFFIX)/mux
MUX_ROUTED_SPEF ?= $(TOP_RESULTS)/6_final.spef
MUX_ROUTED_LOADS := $(MUX_ROUTED_BUILD)/loads.txt

$(MUX_ROUTED_LOADS): $(MUX_ROUTED_SPEF) tests/mux/routed_loads.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/mux/routed_loads.py --spef $< --out $@

.PHONY: mux-routed

mux-routed: MUX_BUILD = $(MUX_ROUTED_BUILD)
mux-routed: $(MUX_ROUTED_LOADS)
	$(MUX_RUN) --loads $(MUX_ROUTED_LOADS) routed $(TOP_SOURCES)/rtl/common/acq_clock_mux.sv

# A root net of 80 fF must fail the duty or phase measurement, and the
# three-stage copy of the mux on the routed loads must fail the switch time
.PHONY: mux-routed-bad

mux-routed-bad: MUX_BUILD = $(MUX_ROUTED_BUILD)
mux-routed-bad: $(MUX_ROUTED_LOADS)
	@passed=0; failed=0; \
	if $(MUX_RUN) --expect-fail --loads $(SIM_ROOT)/tests/mux/bad/loads_heavy.txt heavy \
	    $(TOP_SOURCES)/rtl/common/acq_clock_mux.sv; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(MUX_RUN) --expect-fail --loads $(MUX_ROUTED_LOADS) routed_three_stage \
	    $(SIM_ROOT)/tests/mux/bad/acq_clock_mux_three_stage.sv; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
