# Clock mux check on the routed top's loads

MUX_ROUTED_BUILD := $(abspath $(BUILD))/routed_check/mux
MUX_ROUTED_LOADS := $(MUX_ROUTED_BUILD)/loads.txt

$(MUX_ROUTED_LOADS): $(call RESULTS,burwell_acq)/6_final.spef tests/mux/routed_loads.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/mux/routed_loads.py --spef $< --out $@

.PHONY: mux-routed

mux-routed: MUX_BUILD = $(MUX_ROUTED_BUILD)
mux-routed: $(MUX_ROUTED_LOADS)
	$(MUX_RUN) --loads $(MUX_ROUTED_LOADS) routed $(SIM_ROOT)/rtl/common/acq_clock_mux.sv

# A root net of 80 fF must fail the duty or phase measurement
.PHONY: mux-routed-bad

mux-routed-bad: MUX_BUILD = $(MUX_ROUTED_BUILD)
mux-routed-bad:
	$(MUX_RUN) --expect-fail --loads $(SIM_ROOT)/tests/mux/bad/loads_heavy.txt heavy $(SIM_ROOT)/rtl/common/acq_clock_mux.sv
