# Simulator commands for whole searches through the top

EDGE256_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= build
EDGE256_BUILD ?= $(abspath $(BUILD))/edge256
EDGE256_CASES := tests/cases/edge256
EDGE256_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EDGE256_LIBRARIES := -v $(EDGE256_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $(EDGE256_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(EDGE256_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    -v $(EDGE256_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Poppy compiles and runs each case in one call, two cases at once on one
# thread each. FUNCTIONAL selects the SRAM model's untimed branch.
EDGE256_SIM := poppy sim --threads 1 --build-threads 1 --seed 1 --top edge256_tb
EDGE256_BENCH = SIMULATE="$(EDGE256_SIM)" SIM_OPTIONS="+define+FUNCTIONAL" LIBRARIES="$(EDGE256_LIBRARIES)" \
    DESIGN_JSON=$(EDGE256_ROOT)/design.json
EDGE256_RUNNER := bash $(EDGE256_ROOT)/tests/edge256/run_edge256.sh
EDGE256_RUN = $(EDGE256_BENCH) EDGE256_BUILD=$(EDGE256_BUILD) EDGE256_JOBS=2 $(EDGE256_RUNNER)

.PHONY: bench-edge256 bench-edge256-bad

bench-edge256:
	@$(EDGE256_RUN) $(EDGE256_CASES)

# Each bad copy of the flag logic must be caught. The top has 32 lanes, where
# a full search covers exactly 256 hypotheses and the clamp is never built,
# so removing it changes nothing there. A count one bit narrow wraps 256 to 0
# and flags every peak, which the cases at hypothesis 253 see and no case of
# the top's bench does. The end compare without its equal case misses 254.
EDGE256_BAD_NARROW := s/logic \[8:0\]             searched;/logic [7:0]             searched;/
EDGE256_BAD_HIGH_END := s/assign high_hyp = hyp_ahead >= /assign high_hyp = hyp_ahead > /

bench-edge256-bad:
	@passed=0; failed=0; \
	if $(EDGE256_RUN) --bad narrow_count '$(EDGE256_BAD_NARROW)' $(EDGE256_CASES); \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(EDGE256_RUN) --bad high_end '$(EDGE256_BAD_HIGH_END)' $(EDGE256_CASES); \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "bad copies: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Searches on the ratio threshold, through the same testbench

RATIO_BUILD ?= $(abspath $(BUILD))/ratio
RATIO_CASES := tests/cases/ratio
RATIO_RUN = $(EDGE256_BENCH) EDGE256_BUILD=$(RATIO_BUILD) EDGE256_JOBS=1 $(EDGE256_RUNNER)

.PHONY: bench-ratio bench-ratio-bad

bench-ratio:
	@$(RATIO_RUN) $(RATIO_CASES)

# The serial multiply reads bit 0 of the ratio threshold only as it shifts
# the bit up. Inverting that read multiplies the runner-up by the threshold
# with bit 0 flipped. Only a search where 16 * peak / runner-up rounds down
# to an even N, run at a threshold of N or N + 1, sees the change.
RATIO_BAD_BIT0 := s/ratio_bits_next = {ratio_bits\[6:0\],/ratio_bits_next = {ratio_bits[6:1], ~ratio_bits[0],/

bench-ratio-bad:
	@passed=0; failed=0; \
	if $(RATIO_RUN) --source rtl/top/acq_decision.sv --bad ratio_bit0 '$(RATIO_BAD_BIT0)' $(RATIO_CASES); \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "bad copies: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
