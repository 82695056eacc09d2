# Simulator commands for the search edge flag ECO

ECO_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ECO_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ECO_LIBRARIES := -v $(ECO_CELL_MODELS)/sg13g2_udp.v -v $(ECO_CELL_MODELS)/sg13g2_stdcell.v \
    -v $(ECO_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    -v $(ECO_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Release 1.4's synthesized netlists, the same RTL as this tree's
ECO_RELEASE_BUILD ?= $(BUILD)
ECO_RELEASE_NETLISTS := $(ECO_RELEASE_BUILD)/burwell_acq/synth.v $(ECO_RELEASE_BUILD)/acq_corr/synth.v

# Poppy compiles and runs each bench run in one call, from the project's
# root, as sign-off does. FUNCTIONAL selects the SRAM model's untimed branch,
# and the netlists run untimed on the cell models from X.
ECO_SIM := poppy sim --threads 1 --build-threads 1 --seed 1 --top burwell_acq_tb
ECO_BENCH_RUN = SIMULATE="$(ECO_SIM)" SIM_OPTIONS="$(2)" LIBRARIES="$(ECO_LIBRARIES)" BENCH_JOBS=4 \
    BENCH_LOGS=$(BUILD)/burwell_acq_eco/bench/$(1) bash scripts/eco_bench.sh

.PHONY: eco-bench eco-bench-release eco-unit eco-unit-bad

eco-bench: eco-src
	$(call ECO_BENCH_RUN,rtl,+define+FUNCTIONAL) $(ECO_DESIGN)

# The patched bench on the release's netlists must fail on the flags, and on
# nothing else
eco-bench-release: eco-src
	$(call ECO_BENCH_RUN,release,+define+FUNCTIONAL -nospecify) \
	    $(addprefix --netlist ,$(ECO_RELEASE_NETLISTS)) --expect-flag-fail $(ECO_DESIGN)

# The patched bench on the ECO's synthesized top, with the release's partition
ECO_NETLISTS := $(BUILD)/burwell_acq_eco/synth.v $(ECO_RELEASE_BUILD)/acq_corr/synth.v

.PHONY: eco-bench-netlist
eco-bench-netlist: eco-src
	$(call ECO_BENCH_RUN,netlist,+define+FUNCTIONAL -nospecify) \
	    $(addprefix --netlist ,$(ECO_NETLISTS)) $(ECO_DESIGN)

# Flag logic alone at every lane count, over every input of a legal search
ECO_UNIT_SIM := poppy sim --threads 1 --seed 1 --top edge_flags_tb
ECO_UNIT_RUN = SIMULATE="$(ECO_UNIT_SIM)" FLAGS_BUILD=$(abspath $(BUILD))/burwell_acq_eco/unit \
    bash $(ECO_SRC)/tests/eco_flags/run_flags.sh

eco-unit: eco-src
	$(ECO_UNIT_RUN) 32 36 40

# Each bad copy must be caught. Without the clamp the flag logic is right at
# 32 lanes, so that copy runs at 36 and 40 only.
ECO_BAD_NO_CLAMP := s/if (Clamp) begin : g_clamp/if (0) begin : g_clamp/
ECO_BAD_NO_STATUS := s/assign done = status == StatusDone;/assign done = 1'b1;/

eco-unit-bad: eco-src
	@passed=0; failed=0; \
	if $(ECO_UNIT_RUN) --bad no_clamp '$(ECO_BAD_NO_CLAMP)' 36 40; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(ECO_UNIT_RUN) --bad no_status '$(subst ','\'',$(ECO_BAD_NO_STATUS))' 32 36 40; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "bad copies: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
