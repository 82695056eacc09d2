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

# Three bad inputs, each named with the first failure that must stop it. The
# gap copy of the sequencer waits 1,000 clk_core cycles before every pass from
# the third on, which leaves every packet as expected and makes a full_rate
# full search 2.3 pass intervals late at 40 lanes (2.9 at 32), so only the
# latency check sees it. The extra-pass copy runs one pass more in a full
# search only. Its result leaves after the last counted pass, so every packet
# and the latency stay as expected, and only the bench's count of the
# sequencer's pass starts sees it (the engine then stays busy, which the bench
# checks after the count). The case copy expects one pass more of the
# full_rate full search, 33 at 32 lanes and 27 at 40.
FULL_COUNT_BAD_GAP := s/^\( \{24\}\)pass_cycle <= '0;$$/\1pass_cycle <= (pass_index == 6'd0) ? 14'd0 : -14'd1000;/
FULL_COUNT_BAD_EXTRA := s/if (pass_index == 6'(search_passes - 8'd1)) begin/if (pass_index == 6'(search_passes - 8'd1) + 6'(search_passes == full_passes)) begin/
FULL_COUNT_BAD_CASE := 15s/^000200dfa$$/000210dfa/
FULL_COUNT_BAD_CASE_L40 := 15s/^0001a0dfa$$/0001b0dfa/
FULL_COUNT_EXPECT_GAP := more than a pass interval from the scaled
FULL_COUNT_EXPECT_EXTRA := full search case full_count_full: the sequencer ran 33 passes in search 2, not 32
FULL_COUNT_EXPECT_EXTRA_L40 := full search case full_count_full: the sequencer ran 27 passes in search 2, not 26
FULL_COUNT_EXPECT_CASE := full search case full_count_full: search 2 runs 33 passes, not 32
FULL_COUNT_EXPECT_CASE_L40 := full search case full_count_full: search 2 runs 27 passes, not 26

# Bad inputs of one lane count: its run, build folder, case folder, case sed,
# and the expected failures of the extra pass and of the case
define full_count_bad
	@rm -rf $(2)/cases && mkdir -p $(2)/cases
	@cp -R tests/cases/$(3) $(2)/cases/
	@sed -i '$(4)' $(2)/cases/$(3)/full_count_full/res.hex
	@passed=0; failed=0; \
	if $(1) --source rtl/top/acq_sequencer.sv --bad pass_gap '$(subst ','\'',$(FULL_COUNT_BAD_GAP))' \
	    --expect '$(FULL_COUNT_EXPECT_GAP)'; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(1) --source rtl/top/acq_sequencer.sv --bad extra_pass '$(subst ','\'',$(FULL_COUNT_BAD_EXTRA))' \
	    --expect '$(5)'; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if cmp -s tests/cases/$(3)/full_count_full/res.hex $(2)/cases/$(3)/full_count_full/res.hex; \
	then echo "sed changed nothing in the case copy"; failed=$$((failed + 1)); \
	elif $(1) --cases $(2)/cases/$(3) --expect-fail case_passes --expect '$(6)'; \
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
	$(call full_count_bad,$(FULL_COUNT_RUN),$(FULL_COUNT_BUILD),top,$(FULL_COUNT_BAD_CASE),$(FULL_COUNT_EXPECT_EXTRA),$(FULL_COUNT_EXPECT_CASE))

bench-full-count-l40-bad:
	$(call full_count_bad,$(FULL_COUNT_RUN_L40),$(FULL_COUNT_BUILD_L40),top_l40,$(FULL_COUNT_BAD_CASE_L40),$(FULL_COUNT_EXPECT_EXTRA_L40),$(FULL_COUNT_EXPECT_CASE_L40))

# A reduced_power full search of the 40-lane top past hypothesis 255, with
# the peak on hypothesis 2 and a stronger burst on 258 in the bins of every
# partition. Without the dump's clamp the last pass stores hypotheses 256 to
# 259 on 0 to 3, and the peak moves to hypothesis 2 of bin 4 in the copy of
# the file, with the clamp gone from all four partitions. At 32 lanes the last
# pass ends on 255, so the run has no target there.
PAST_END_BUILD_L40 ?= $(abspath $(BUILD))/past_end_l40
PAST_END_RUN_L40 = $(call FULL_COUNT_BENCH,designs/burwell_acq_l40.json,$(PAST_END_BUILD_L40)) --test past_end
PAST_END_BAD_NO_CLAMP := s/(hyp < 11'd256)/1'b1/
PAST_END_EXPECT_NO_CLAMP := result packet a0000016 000d0402 04d07b64 00000902 03908c35 0e100000, expected a0000007 000d0602 015089c5 00000402 000ab941 0e100000

.PHONY: bench-past-end-l40 bench-past-end-l40-bad

bench-past-end-l40:
	@$(PAST_END_RUN_L40)

bench-past-end-l40-bad:
	@passed=0; failed=0; \
	if $(PAST_END_RUN_L40) --source rtl/corr/corr_dump.sv --bad no_clamp '$(subst ','\'',$(PAST_END_BAD_NO_CLAMP))' \
	    --expect '$(PAST_END_EXPECT_NO_CLAMP)'; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "bad copies: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
