# Area by unit and stage, and the detector's first stage paths

MEASURE_THREADS ?= 4
MEASURE_LIBS = --liberty $(STDCELL_LIB_SLOW) --liberty $(SRAM_LIB_SLOW)
MEASURE_LABEL ?=
MEASURE_TITLE = $(if $(MEASURE_LABEL),--label '$(MEASURE_LABEL)')

# First stage of the detector and its partial-product bits a square, from the RTL
FIRST_STAGE ?= square
PRODUCT_BITS ?= square=136

# These read the partition netlist of an earlier make synth-acq_corr (or
# synth-acq_corr_l40 with TOP=burwell_acq_l40) and never start one, so that a
# build of another source state can be measured from here.
.PHONY: unit-area stage-area first-stage-paths measure-area
measure-area: unit-area stage-area first-stage-paths

unit-area:
	$(PYTHON) scripts/unit_area.py $(PARTITION_DIR)/synth.v $(MEASURE_LIBS) \
	  --area-report $(PARTITION_DIR)/synth_area.txt $(MEASURE_TITLE) --rst > $(PARTITION_DIR)/unit_area.rst.tmp
	mv $(PARTITION_DIR)/unit_area.rst.tmp $(PARTITION_DIR)/unit_area.rst
	@cat $(PARTITION_DIR)/unit_area.rst

stage-area:
	$(PYTHON) scripts/stage_area.py $(PARTITION_DIR)/synth.v $(MEASURE_LIBS) \
	  --product-bits $(PRODUCT_BITS) \
	  --area-report $(PARTITION_DIR)/synth_area.txt $(MEASURE_TITLE) --rst > $(PARTITION_DIR)/stage_area.rst.tmp
	mv $(PARTITION_DIR)/stage_area.rst.tmp $(PARTITION_DIR)/stage_area.rst
	@cat $(PARTITION_DIR)/stage_area.rst

first-stage-paths:
	@mkdir -p $(PARTITION_DIR)/first_stage
	env MEASURE_THREADS=$(MEASURE_THREADS) STDCELL_LIB=$(STDCELL_LIB_SLOW) MACRO_LIBS="$(SRAM_LIB_SLOW)" \
	  TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(SRAM_LEF)" \
	  MEASURE_NETLIST=$(PARTITION_DIR)/synth.v MEASURE_RESULTS=$(PARTITION_DIR)/synth_results.txt \
	  SDC_HELPER_DIR=/opt/signoff MEASURE_SDC=$(SDC_$(PARTITION)) FIRST_STAGE=$(FIRST_STAGE) \
	  MEASURE_OUT=$(PARTITION_DIR)/first_stage \
	  $(SYNTH_TOOL) tools/first_stage_paths.tcl > $(PARTITION_DIR)/first_stage/paths.log 2>&1 \
	  || { cat $(PARTITION_DIR)/first_stage/paths.log; exit 1; }
	@grep '^first stage paths:' $(PARTITION_DIR)/first_stage/paths.log
	@for group in sram dump any; do \
	  echo "$$group: $$(grep -h -E '^(Startpoint|Endpoint)' $(PARTITION_DIR)/first_stage/first_stage_$$group.txt | tr '\n' ' ')"; \
	done
