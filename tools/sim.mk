# Simulator commands for the partition unit test

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
UNIT_BUILD ?= $(SIM_ROOT)/build/unit
UNIT_CASES ?= $(SIM_ROOT)/tests/cases/corr
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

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
	    verilator --lint-only -Wall -GLANES=$$lanes +define+FUNCTIONAL --top-module acq_corr \
	        $(SIM_ROOT)/tests/unit/lint.vlt $(SIM_ROOT)/rtl/common/acq_sram.sv $(SIM_ROOT)/rtl/corr/*.sv \
	        $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	        $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v || exit 1; \
	    echo "lint clean at LANES=$$lanes"; \
	done
