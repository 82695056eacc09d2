# Simulator commands for the reset runs of the top's testbench

RESETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RESETS_BUILD ?= $(abspath $(BUILD))/bench_resets
RESETS_BUILD_L40 ?= $(abspath $(BUILD))/bench_resets_l40
RESETS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESETS_LIBRARIES := -v $(RESETS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $(RESETS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(RESETS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    -v $(RESETS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RESETS_RUNS := +test=reset_pairs +test=cfg_reset

# Poppy compiles each set of sources once into the --cache folder, which the
# runner fills with its first run before it starts the others. The folder
# is emptied first, since every change of the sources adds an image of some
# tens of MB. FUNCTIONAL selects the SRAM model's untimed branch.
RESETS_SIM = poppy sim --threads 1 --build-threads 2 --seed 1 --top burwell_acq_tb --cache $(1)/cache
RESETS_RUN = rm -rf $(2)/cache && mkdir -p $(2)/cache && \
    SIMULATE="$(call RESETS_SIM,$(2))" SIM_OPTIONS="+define+FUNCTIONAL" DEFINE_OPTION=+define+ \
    LIBRARIES="$(RESETS_LIBRARIES)" DESIGN_JSON=$(RESETS_ROOT)/$(1) BENCH_BUILD=$(2) BENCH_JOBS=2 \
    bash $(RESETS_ROOT)/tests/resets/run_bench_runs.sh

# One-line bad copies. Without its new branch the write side of a FIFO keeps
# its request up when the read side is reset during the handshake, and the
# link never comes up. Without rst_n the configuration port's ready falls
# only when the FIFO link drops, and words offered then are lost.
RESETS_BAD_LINK := s/end else if (phase_sync != PhaseSeenLow) begin/end else if (1'b0) begin/
RESETS_BAD_PORT := s/\.reset_in_n(rst_n && sys_rst_n),/.reset_in_n(sys_rst_n),/

define resets_bad
	@passed=0; failed=0; \
	if $(call RESETS_RUN,$(1),$(2)/link) --bad link rtl/top/acq_async_fifo.sv '$(subst ','\'',$(RESETS_BAD_LINK))' \
	    --expect 'reset pairs missed' +test=reset_pairs; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(call RESETS_RUN,$(1),$(2)/port) --bad port rtl/top/burwell_acq.sv '$(subst ','\'',$(RESETS_BAD_PORT))' \
	    --expect 'words taken in rst_n' +test=cfg_reset; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "bad copies: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench-resets bench-resets-bad bench-resets-l40 bench-resets-l40-bad

bench-resets:
	@$(call RESETS_RUN,design.json,$(RESETS_BUILD)) $(RESETS_RUNS)

bench-resets-l40:
	@$(call RESETS_RUN,designs/burwell_acq_l40.json,$(RESETS_BUILD_L40)) $(RESETS_RUNS)

bench-resets-bad:
	$(call resets_bad,design.json,$(RESETS_BUILD))

bench-resets-l40-bad:
	$(call resets_bad,designs/burwell_acq_l40.json,$(RESETS_BUILD_L40))
