# Simulator commands for the default thresholds ECO

ECO_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ECO_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ECO_LIBRARIES := -v $(ECO_CELL_MODELS)/sg13g2_udp.v -v $(ECO_CELL_MODELS)/sg13g2_stdcell.v \
    -v $(ECO_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    -v $(ECO_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Release 1.6's synthesized netlists, the same RTL as this tree's
ECO_RELEASE_BUILD ?= $(BUILD)
ECO_RELEASE_NETLISTS := $(ECO_RELEASE_BUILD)/burwell_acq/synth.v $(ECO_RELEASE_BUILD)/acq_corr/synth.v

# Poppy compiles and runs each bench run in one call, from the project's
# root, as sign-off does. FUNCTIONAL selects the SRAM model's untimed branch,
# and the netlists run untimed on the cell models from X.
ECO_SIM := poppy sim --threads 1 --build-threads 1 --seed 1 --top burwell_acq_tb
ECO_BENCH_RUN = SIMULATE="$(ECO_SIM)" SIM_OPTIONS="$(2)" LIBRARIES="$(ECO_LIBRARIES)" BENCH_JOBS=4 \
    BENCH_LOGS=$(ECO_DIR)/bench/$(1) bash scripts/eco_bench.sh
ECO_RTL_OPTIONS := +define+FUNCTIONAL
ECO_NETLIST_OPTIONS := +define+FUNCTIONAL -nospecify

.PHONY: eco-bench eco-bench-release eco-bench-netlist eco-bench-bad eco-bench-release-bad

eco-bench: eco-src
	$(call ECO_BENCH_RUN,rtl,$(ECO_RTL_OPTIONS)) $(ECO_DESIGN)

# The patched bench on the release's netlists must fail on the flag, and on
# nothing else
eco-bench-release: eco-src
	$(call ECO_BENCH_RUN,release,$(ECO_NETLIST_OPTIONS)) \
	    $(addprefix --netlist ,$(ECO_RELEASE_NETLISTS)) --expect-flag-fail $(ECO_DESIGN)

# The patched bench on the ECO's synthesized top, with the release's partition
ECO_NETLISTS := $(ECO_DIR)/synth.v $(ECO_RELEASE_BUILD)/acq_corr/synth.v

eco-bench-netlist: eco-src
	$(call ECO_BENCH_RUN,netlist,$(ECO_NETLIST_OPTIONS)) \
	    $(addprefix --netlist ,$(ECO_NETLISTS)) $(ECO_DESIGN)

# Each bad copy of the patched RTL, one line changed, must fail the new run.
# Without the status term the flag shows in event and refusal packets, and
# with any data word taken for a THRESH the case's PLAYBACK clears it.
ECO_BAD_FILE_no_status := rtl/top/acq_decision.sv
ECO_BAD_SED_no_status := s/!thr_applied && report_status == StatusDone,/!thr_applied,/
ECO_BAD_FILE_any_data := rtl/top/acq_config.sv
ECO_BAD_SED_any_data := s/end else if (data_take && thresh_commit) begin/end else if (data_take) begin/
ECO_BAD_COPIES := no_status any_data
ECO_NEW_RUN := +test=default_thresh

eco-bench-bad: eco-src
	@passed=0; failed=0; \
	for bad in $(ECO_BAD_COPIES); do \
	  copy=$(ECO_DIR)/bench_bad/$$bad; rm -rf $$copy; mkdir -p $$copy; cp -R $(ECO_SRC) $$copy/src; \
	  case $$bad in \
	    no_status) file=$(ECO_BAD_FILE_no_status); expression='$(ECO_BAD_SED_no_status)';; \
	    *) file=$(ECO_BAD_FILE_any_data); expression='$(ECO_BAD_SED_any_data)';; \
	  esac; \
	  sed -i "$$expression" $$copy/src/$$file; \
	  echo "bad copy $$bad:"; diff $(ECO_SRC)/$$file $$copy/src/$$file | grep '^[<>]' \
	    || { echo "  sed changed nothing"; failed=$$((failed + 1)); continue; }; \
	  $(PYTHON) scripts/eco_design.py --design design.json --src $$copy/src \
	    $(addprefix --add ,$(ECO_NEW_RTL)) $(addprefix --run ,$(ECO_NEW_RUNS)) --out $$copy/design.json || exit 1; \
	  if $(call ECO_BENCH_RUN,bad_$$bad,$(ECO_RTL_OPTIONS)) --run $(ECO_NEW_RUN) --expect-fail $$copy/design.json; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "bad copies: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The release check must not pass a bench that passes: on the patched RTL
# no run fails on the flag, so --expect-flag-fail must fail
eco-bench-release-bad: eco-src
	@if $(call ECO_BENCH_RUN,release_bad,$(ECO_RTL_OPTIONS)) --run $(ECO_NEW_RUN) --expect-flag-fail $(ECO_DESIGN); then \
	  echo "the release check passed a bench with no failure"; echo "0 passed, 1 failed"; exit 1; \
	fi; \
	echo "the release check fails a bench with no failure, as it must"; echo "1 passed, 0 failed"
