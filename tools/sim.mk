# Simulator commands for the partition unit test

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD := $(abspath $(BUILD))
UNIT_BUILD ?= $(SIM_BUILD)/unit
UNIT_CASES ?= $(SIM_ROOT)/tests/cases/corr
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Poppy compiles and runs each case in one call. FUNCTIONAL selects the
# SRAM model's untimed branch.
UNIT_SIM := poppy sim --threads 3 --seed 1 +define+FUNCTIONAL --top tb_acq_corr

.PHONY: unit unit-lint

unit:
	UNIT_BUILD=$(UNIT_BUILD) UNIT_CASES=$(UNIT_CASES) SIMULATE="$(UNIT_SIM)" \
	    $(SIM_ROOT)/tests/unit/run_unit.sh

# Lint the partition at every lane count
unit-lint:
	for lanes in 32 36 40; do \
	    verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -GLANES=$$lanes +define+FUNCTIONAL \
	        --top-module acq_corr $(SIM_ROOT)/tests/unit/lint.vlt $(SIM_ROOT)/rtl/common/acq_clock_gate.sv \
	        $(SIM_ROOT)/rtl/common/acq_sram.sv $(SIM_ROOT)/rtl/corr/*.sv \
	        $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	        $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	        -v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v || exit 1; \
	    echo "lint clean at LANES=$$lanes"; \
	done

# Clock mux check, gate level with SDF at both corners, with phases and switch times

MUX_BUILD ?= $(SIM_BUILD)/mux$(TOP_SUFFIX)
MUX_SEED ?= 1
MUX_LIB_SLOW := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUX_LEFS := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# The run script appends the netlist name and the sources.
MUX_SYNTH := gatesyn --top mux_top --lib $(MUX_LIB_SLOW) $(MUX_LEFS) --sdc $(SIM_ROOT)/tests/mux/mux.sdc \
    --same-polarity --threads 2 -o

# Poppy annotates the SDF itself. The override keeps the SDF's picoseconds,
# which the cell models' 10 ps precision would round. Notifiers rest because
# the first enable flip-flops see select_safe asynchronously, and a setup
# violation there must resolve to a level as the real synchronizer does.
MUX_SIM := poppy sim --threads 1 --seed $(MUX_SEED) -sdf_mtm max +no_notifier \
    --timescale-override 1ns/1ps --top tb_mux

MUX_RUN = MUX_BUILD=$(MUX_BUILD) MUX_SEED=$(MUX_SEED) SYNTHESIZE="$(MUX_SYNTH)" SIMULATE="$(MUX_SIM)" \
    SOURCE_TREE=$(TOP_SOURCES) $(SIM_ROOT)/tests/mux/run_mux.sh

.PHONY: mux mux-bad

mux:
	$(MUX_RUN) rtl $(TOP_SOURCES)/rtl/common/acq_clock_mux.sv

# Each bad copy of the clock mux must fail a measurement. The three-stage
# copy passes the duty and phase checks and fails on switch time alone.
mux-bad:
	@passed=0; failed=0; \
	for variant in and_or uncoupled three_stage; do \
	    if $(MUX_RUN) --expect-fail $$variant $(SIM_ROOT)/tests/mux/bad/acq_clock_mux_$$variant.sv; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Four-state reset check, on the RTL and on the synthesized netlists

RESET_BUILD ?= $(SIM_BUILD)/reset$(TOP_SUFFIX)
RESET_LEVELS ?= rtl netlist

# Poppy starts every register and memory at X unless told otherwise, so no
# initialization option is given. The netlists run untimed on the cell models.
RESET_SIM := poppy sim --threads 2 --seed 1 --top reset_tb
RESET_NETLISTS = $(abspath $(TOP_DIR))/synth.v $(abspath $(PARTITION_DIR))/synth.v
RESET_DEFINES = $(foreach define,$(DEFINES_$(TOP)),-D $(define))
RESET_RUN = RESET_BUILD=$(RESET_BUILD) SIMULATE="$(RESET_SIM)" RTL_OPTIONS="+define+FUNCTIONAL $(RESET_DEFINES)" \
    NETLIST_OPTIONS="+define+FUNCTIONAL -nospecify $(RESET_DEFINES)" DESIGN_JSON=$(TOP_DESIGN) RESET_NETLISTS="$(RESET_NETLISTS)" \
    $(SIM_ROOT)/tests/reset/run_reset.sh

.PHONY: reset-x reset-x-bad

reset-x:
	@passed=0; failed=0; \
	for level in $(RESET_LEVELS); do \
	    if $(RESET_RUN) $$level; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Drop the reset of res_valid in a scratch copy of the packet port. The
# register then stays X through the first reset. With res_ready high it clears
# at the first edge after release, so only the samples inside the reset see it.
reset-x-bad:
	@mkdir -p $(RESET_BUILD)/bad
	@sed '0,/res_valid <= 1.b0;/{/res_valid <= 1.b0;/d}' $(TOP_SOURCES)/rtl/top/acq_packet_port.sv \
	    > $(RESET_BUILD)/bad/acq_packet_port.sv
	@[ $$(diff $(TOP_SOURCES)/rtl/top/acq_packet_port.sv $(RESET_BUILD)/bad/acq_packet_port.sv | grep -c '^<') -eq 1 ] || \
	    { echo "could not remove the reset of res_valid"; echo "0 passed, 1 failed"; exit 1; }
	$(RESET_RUN) --expect-fail res_valid --replace $(RESET_BUILD)/bad/acq_packet_port.sv rtl

# Scan shift through every chain of the routed netlists

SCAN_BUILD ?= $(SIM_BUILD)/scan$(TOP_SUFFIX)
SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_PARTITION_NETLIST := $(abspath $(call RESULTS,$(PARTITION)))/6_final.v
SCAN_TOP_NETLIST := $(abspath $(TOP_RESULTS))/6_final.v
SCAN_BAD_CHAIN := 3
PYTHON ?= python3

# The routed netlists run untimed on the cell models from X. FUNCTIONAL
# selects the SRAM model's untimed branch.
SCAN_SIM := poppy sim --threads 3 --seed 1 +define+FUNCTIONAL -nospecify --top scan_tb

# Levels of the chosen top, their chain counts, and the defines that the
# bench takes its chain count from
SCAN_LEVELS_ENV = SCAN_PARTITION_LEVEL=$(PARTITION) SCAN_TOP_LEVEL=$(TOP) \
    SCAN_PARTITION_CELL=$(PARTITION_CELL) SCAN_TOP_CELL=$(TOP_CELL) \
    SCAN_PARTITION_CHAINS=$(PARTITION_CHAINS) SCAN_TOP_CHAINS=$(TOP_CHAINS) SCAN_COPIES="$(PARTITION_COPIES)" \
    SCAN_PARTITION_DEFINES="$(DEFINES_$(PARTITION))" SCAN_TOP_DEFINES="$(DEFINES_$(TOP))"

# The chains are traced against the release's stitch reports.
SCAN_RUN = SCAN_BUILD=$(SCAN_BUILD) SIMULATE="$(SCAN_SIM)" PYTHON=$(PYTHON) LEVEL_BUILD=$(SIM_BUILD) \
    SCAN_PARTITION_NETLIST=$(SCAN_PARTITION_NETLIST) SCAN_TOP_NETLIST=$(SCAN_TOP_NETLIST) $(SCAN_LEVELS_ENV) \
    $(SIM_ROOT)/tests/scan/run_scan.sh

.PHONY: scan-shift scan-shift-bad

scan-shift:
	$(SCAN_RUN) partition top

# Open the scan input of one flop of a partition chain in a scratch copy
scan-shift-bad:
	$(PYTHON) $(SIM_ROOT)/tests/scan/break_chain.py $(SCAN_PARTITION_NETLIST) $(SCAN_BUILD)/bad/$(PARTITION).v \
	    --top $(PARTITION_CELL) --chains $(PARTITION_CHAINS) --chain $(SCAN_BAD_CHAIN) --position 200 \
	    --cells $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    --cells $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
	$(SCAN_RUN) --expect-fail $(SCAN_BAD_CHAIN) --partition-netlist $(SCAN_BUILD)/bad/$(PARTITION).v partition

# Clock gate hold check on the RTL, and the table of enabled cycles

GATE_BUILD ?= $(SIM_BUILD)/gates$(TOP_SUFFIX)
# The bad case drops the dump's run from the shadow chains' enable, so
# they load and never shift.
GATE_BAD_FILE ?= rtl/corr/acq_corr.sv
GATE_BAD_SED ?= /assign shadow_enable/s/ || dump_active//
GATE_BAD_GATE ?= *.u_corr0.u_hold_shadow_0

# Poppy keeps the compiled bench in the --cache folder, so the check's first
# run compiles it for all the others. It ignores a folder that does not
# exist. The folder is emptied before each check, because every change of the
# sources adds an image of some tens of MB.
GATE_SIM := poppy sim --threads 1 --build-threads 1 --seed 1 --top burwell_acq_tb
GATE_RUN = GATE_BUILD=$(GATE_BUILD) GATE_JOBS=4 SIMULATE="$(GATE_SIM) --cache $(GATE_BUILD)/cache/$(1)" \
    DESIGN_JSON=$(TOP_DESIGN) GATE_DEFINES="$(DEFINES_$(TOP))" SOURCE_TREE=$(TOP_SOURCES) $(SIM_ROOT)/tests/gates/run_gates.sh

.PHONY: gate-check gate-check-bad

gate-check:
	rm -rf $(GATE_BUILD)/cache/rtl && mkdir -p $(GATE_BUILD)/cache/rtl
	$(call GATE_RUN,rtl)

# Remove one enable term in a scratch copy of the RTL. The named gate must
# report a miss.
gate-check-bad:
	rm -rf $(GATE_BUILD)/cache/bad && mkdir -p $(GATE_BUILD)/cache/bad
	$(call GATE_RUN,bad) --bad '$(GATE_BAD_FILE)' '$(subst ','\'',$(GATE_BAD_SED))' '$(GATE_BAD_GATE)'

# Capture after an idle gap, compared word by word with the model

CAPTURE_BUILD ?= $(SIM_BUILD)/capture$(TOP_SUFFIX)
CAPTURE_SIM := poppy sim --threads 2 --seed 1 --top capture_tb
CAPTURE_RUN = CAPTURE_BUILD=$(CAPTURE_BUILD) SIMULATE="$(CAPTURE_SIM)" \
    CAPTURE_OPTIONS="+define+FUNCTIONAL $(foreach define,$(DEFINES_$(TOP)),-D $(define))" \
    DESIGN_JSON=$(TOP_DESIGN) $(SIM_ROOT)/tests/capture/run_capture.sh

.PHONY: capture capture-bad

capture:
	$(CAPTURE_RUN)

# Let the half-band delay line shift only in a capture, in a scratch copy of
# the sample input. The first word after the idle gap must then differ.
capture-bad:
	$(CAPTURE_RUN) --bad

# The sign-off's mutant run leaves the fields gates' test enable inverted,
# which only holds those gates open and passes every bench run. With the
# inversion in a scratch copy, the pick trees' hold check must see misses.
.PHONY: gate-check-test-enable
gate-check-test-enable:
	$(MAKE) --no-print-directory gate-check-bad GATE_BUILD=$(GATE_BUILD)/test_enable \
	  GATE_BAD_FILE=rtl/top/acq_decision.sv \
	  GATE_BAD_SED='/u_gate_fields (/,/gclk/s/\.test_enable (scan_en)/.test_enable (!scan_en)/' \
	  GATE_BAD_GATE='*.u_decision.u_hold_picks'

# Squarer over every 16-bit value, and magnitudes through the detector

DETECT_BUILD ?= $(SIM_BUILD)/detect
# The bad copy of the squarer is made by sed in DETECT_BUILD/bad, with the
# product taken unsigned, so every negative sum squares wrong.
DETECT_SQUARE_BAD_SED ?= /assign square/s/$$signed(value) \* $$signed(value)/value * value/

DETECT_SQUARE_SIM := poppy sim --threads 1 --seed 1 --top square_tb
DETECT_SQUARE_RUN = DETECT_BUILD=$(DETECT_BUILD) SIMULATE="$(DETECT_SQUARE_SIM)" \
    $(SIM_ROOT)/tests/detect/run_square.sh

.PHONY: detect-square detect-square-bad

detect-square:
	$(DETECT_SQUARE_RUN)

detect-square-bad:
	$(DETECT_SQUARE_RUN) --bad '$(subst ','\'',$(DETECT_SQUARE_BAD_SED))'

# Detector pins against release 1.3's detector, cycle by cycle. All seven
# bench runs of design.json are used, because the 14 runs of both sides
# take about 15 s on 4 cores.
DETECT_COMPARE_SIM := poppy sim --threads 1 --build-threads 1 --seed 1 --top burwell_acq_tb
DETECT_COMPARE_RUN = DETECT_BUILD=$(DETECT_BUILD) DETECT_JOBS=4 SIMULATE="$(DETECT_COMPARE_SIM)" \
    $(SIM_ROOT)/tests/detect/run_compare.sh
# The bad case takes the dump's done flag past the rank stage, so
# det_peak_valid rises one cycle early. A tie order flipped in the pair stage
# was tried first and left every pin unchanged on this traffic.
DETECT_COMPARE_BAD_SED ?= s/rank_dump_done <= best_dump_done;/rank_dump_done <= pair_dump_done;/

.PHONY: detect-compare detect-compare-bad

detect-compare:
	$(DETECT_COMPARE_RUN)

# Change one line of a scratch copy of the detector. The pins must differ.
detect-compare-bad:
	$(DETECT_COMPARE_RUN) --bad '$(subst ','\'',$(DETECT_COMPARE_BAD_SED))'

# Search edge flags alone at every lane count, over every input of a legal search
EDGE_UNIT_SIM := poppy sim --threads 1 --seed 1 --top edge_flags_tb
EDGE_UNIT_RUN = SIMULATE="$(EDGE_UNIT_SIM)" FLAGS_BUILD=$(SIM_BUILD)/edge_flags \
    bash $(SIM_ROOT)/tests/edge_flags/run_flags.sh

.PHONY: edge-unit edge-unit-bad

edge-unit:
	$(EDGE_UNIT_RUN) 32 36 40

# Each bad copy must be caught. Without the clamp the flag logic is right at
# 32 lanes, so that copy runs at 36 and 40 only.
EDGE_BAD_NO_CLAMP := s/if (Clamp) begin : g_clamp/if (0) begin : g_clamp/
EDGE_BAD_NO_STATUS := s/assign done = status == StatusDone;/assign done = 1'b1;/

edge-unit-bad:
	@passed=0; failed=0; \
	if $(EDGE_UNIT_RUN) --bad no_clamp '$(EDGE_BAD_NO_CLAMP)' 36 40; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(EDGE_UNIT_RUN) --bad no_status '$(subst ','\'',$(EDGE_BAD_NO_STATUS))' 32 36 40; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "bad copies: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SRAM wrapper: read data held over writes and idle cycles, with a bad copy
# whose read enable stays high, which makes every write a write-through
SRAM_UNIT_SIM := poppy sim --threads 1 --seed 1 +define+FUNCTIONAL --top sram_tb
SRAM_UNIT_RUN = SIMULATE="$(SRAM_UNIT_SIM)" SRAM_MODELS=$(SRAM_MODELS) SRAM_BUILD=$(abspath $(BUILD))/sram \
    bash tests/sram/run_sram.sh
SRAM_BAD_READ_ENABLE := s/\.A_REN       (!write),/.A_REN       (1'b1),/

.PHONY: sram-unit sram-unit-bad

sram-unit:
	$(SRAM_UNIT_RUN)

sram-unit-bad:
	$(SRAM_UNIT_RUN) --bad read_enable "$(SRAM_BAD_READ_ENABLE)"
