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
# thread each. FUNCTIONAL selects the SRAM model's untimed branch. The
# runner gives each define of the design file behind DEFINE_OPTION.
EDGE256_SIM := poppy sim --threads 1 --build-threads 1 --seed 1 --top edge256_tb
EDGE256_BENCH = SIMULATE="$(EDGE256_SIM)" SIM_OPTIONS="+define+FUNCTIONAL" DEFINE_OPTION=+define+ \
    LIBRARIES="$(EDGE256_LIBRARIES)" DESIGN_JSON=$(EDGE256_ROOT)/$(1)
EDGE256_RUNNER := bash $(EDGE256_ROOT)/tests/edge256/run_edge256.sh
EDGE256_RUN = $(call EDGE256_BENCH,design.json) EDGE256_BUILD=$(EDGE256_BUILD) EDGE256_JOBS=2 $(EDGE256_RUNNER)

# The 40-lane derivative, on its own design file and cases
EDGE256_BUILD_L40 ?= $(abspath $(BUILD))/edge256_l40
EDGE256_CASES_L40 := tests/cases/edge256_l40
EDGE256_RUN_L40 = $(call EDGE256_BENCH,designs/burwell_acq_l40.json) EDGE256_BUILD=$(EDGE256_BUILD_L40) \
    EDGE256_JOBS=2 $(EDGE256_RUNNER)

.PHONY: bench-edge256 bench-edge256-bad bench-edge256-l40 bench-edge256-l40-bad

bench-edge256:
	@$(EDGE256_RUN) $(EDGE256_CASES)

bench-edge256-l40:
	@$(EDGE256_RUN_L40) $(EDGE256_CASES_L40)

# Each bad copy of the flag logic must be caught. At 32 lanes a full search
# covers exactly 256 hypotheses and the clamp is never built, so removing it
# changes nothing there. At 40 lanes a full search covers 260, and without the
# clamp the peaks on 254 and 255 lose their flag. A count one bit narrow wraps
# 256 to 0 and flags every peak, which the cases at hypothesis 253 see and no
# case of the top's bench does. The end compare without its equal case
# misses 254.
EDGE256_BAD_NARROW := s/logic \[8:0\]             searched;/logic [7:0]             searched;/
EDGE256_BAD_HIGH_END := s/assign high_hyp = hyp_ahead >= /assign high_hyp = hyp_ahead > /
EDGE256_BAD_NO_CLAMP := s/if (Clamp) begin : g_clamp/if (0) begin : g_clamp/

bench-edge256-bad:
	@passed=0; failed=0; \
	if $(EDGE256_RUN) --bad narrow_count '$(EDGE256_BAD_NARROW)' $(EDGE256_CASES); \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(EDGE256_RUN) --bad high_end '$(EDGE256_BAD_HIGH_END)' $(EDGE256_CASES); \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "bad copies: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-edge256-l40-bad:
	@passed=0; failed=0; \
	if $(EDGE256_RUN_L40) --bad narrow_count '$(EDGE256_BAD_NARROW)' $(EDGE256_CASES_L40); \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(EDGE256_RUN_L40) --bad high_end '$(EDGE256_BAD_HIGH_END)' $(EDGE256_CASES_L40); \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(EDGE256_RUN_L40) --bad no_clamp '$(EDGE256_BAD_NO_CLAMP)' $(EDGE256_CASES_L40); \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "bad copies: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Searches on the ratio threshold, through the same testbench

RATIO_BUILD ?= $(abspath $(BUILD))/ratio
RATIO_CASES := tests/cases/ratio
RATIO_RUN = $(call EDGE256_BENCH,design.json) EDGE256_BUILD=$(RATIO_BUILD) EDGE256_JOBS=1 $(EDGE256_RUNNER)
RATIO_BUILD_L40 ?= $(abspath $(BUILD))/ratio_l40
RATIO_CASES_L40 := tests/cases/ratio_l40
RATIO_RUN_L40 = $(call EDGE256_BENCH,designs/burwell_acq_l40.json) EDGE256_BUILD=$(RATIO_BUILD_L40) EDGE256_JOBS=1 \
    $(EDGE256_RUNNER)

.PHONY: bench-ratio bench-ratio-bad bench-ratio-l40 bench-ratio-l40-bad

bench-ratio:
	@$(RATIO_RUN) $(RATIO_CASES)

bench-ratio-l40:
	@$(RATIO_RUN_L40) $(RATIO_CASES_L40)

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

bench-ratio-l40-bad:
	@passed=0; failed=0; \
	if $(RATIO_RUN_L40) --source rtl/top/acq_decision.sv --bad ratio_bit0 '$(RATIO_BAD_BIT0)' $(RATIO_CASES_L40); \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "bad copies: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Full-count runs of the top's testbench at 32 and 40 lanes, which the
# sign-off's bench leaves out to keep its runs near 40 s. Poppy compiles the
# design and bench files of a design file with the defines of both.
FULL_COUNT_SIM := poppy sim --threads 1 --build-threads 1 --seed 1 --top burwell_acq_tb
FULL_COUNT_BUILD ?= $(abspath $(BUILD))/full_count
FULL_COUNT_BUILD_L40 ?= $(abspath $(BUILD))/full_count_l40
FULL_COUNT_BENCH = SIMULATE="$(FULL_COUNT_SIM)" SIM_OPTIONS="+define+FUNCTIONAL" DEFINE_OPTION=+define+ \
    LIBRARIES="$(EDGE256_LIBRARIES)" DESIGN_JSON=$(EDGE256_ROOT)/$(1) \
    FULL_COUNT_BUILD=$(2) bash $(EDGE256_ROOT)/tests/edge256/run_full_count.sh
FULL_COUNT_RUN = $(call FULL_COUNT_BENCH,design.json,$(FULL_COUNT_BUILD))
FULL_COUNT_RUN_L40 = $(call FULL_COUNT_BENCH,designs/burwell_acq_l40.json,$(FULL_COUNT_BUILD_L40))

# Two bad inputs. The sequencer copy waits 1,000 clk_core cycles before every
# pass from the third on, which leaves every packet as expected and makes a
# full_rate full search 2.3 pass intervals late at 40 lanes (2.9 at 32), so
# only the latency check sees it. Two extra passes at the end were tried
# first and changed nothing that the bench sees, since the result leaves
# after the last counted pass. The case copy expects one pass more of the
# full_rate full search, 33 at 32 lanes and 27 at 40.
FULL_COUNT_BAD_GAP := s/^\( \{24\}\)pass_cycle <= '0;$$/\1pass_cycle <= (pass_index == 6'd0) ? 14'd0 : -14'd1000;/
FULL_COUNT_BAD_CASE := 15s/^000200dfa$$/000210dfa/
FULL_COUNT_BAD_CASE_L40 := 15s/^0001a0dfa$$/0001b0dfa/

# Bad inputs of one lane count: its run, build folder, case folder and case sed
define full_count_bad
	@rm -rf $(2)/cases && mkdir -p $(2)/cases
	@cp -R tests/cases/$(3) $(2)/cases/
	@sed -i '$(4)' $(2)/cases/$(3)/full_count_full/res.hex
	@passed=0; failed=0; \
	if $(1) --source rtl/top/acq_sequencer.sv --bad pass_gap '$(subst ','\'',$(FULL_COUNT_BAD_GAP))'; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if cmp -s tests/cases/$(3)/full_count_full/res.hex $(2)/cases/$(3)/full_count_full/res.hex; \
	then echo "sed changed nothing in the case copy"; failed=$$((failed + 1)); \
	elif $(1) --cases $(2)/cases/$(3) --expect-fail case_passes; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "bad inputs: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench-full-count bench-full-count-bad bench-full-count-l40 bench-full-count-l40-bad

bench-full-count:
	@$(FULL_COUNT_RUN)

bench-full-count-l40:
	@$(FULL_COUNT_RUN_L40)

bench-full-count-bad:
	$(call full_count_bad,$(FULL_COUNT_RUN),$(FULL_COUNT_BUILD),top,$(FULL_COUNT_BAD_CASE))

bench-full-count-l40-bad:
	$(call full_count_bad,$(FULL_COUNT_RUN_L40),$(FULL_COUNT_BUILD_L40),top_l40,$(FULL_COUNT_BAD_CASE_L40))
