# Area by unit and stage, and the detector's first stage paths

MEASURE_THREADS ?= 4
MEASURE_LIBS = --liberty $(STDCELL_LIB_SLOW) --liberty $(SRAM_LIB_SLOW)
MEASURE_LABEL ?=
MEASURE_TITLE = $(if $(MEASURE_LABEL),--label '$(MEASURE_LABEL)')

# First stage of the detector and its partial-product bits a square, from the RTL
FIRST_STAGE ?= square
PRODUCT_BITS ?= square=136

# These read the netlist of an earlier make synth-acq_corr and never start
# one, so that a build of another source state can be measured from here.
.PHONY: unit-area stage-area first-stage-paths measure-area
measure-area: unit-area stage-area first-stage-paths

unit-area:
	$(PYTHON) scripts/unit_area.py $(BUILD)/acq_corr/synth.v $(MEASURE_LIBS) \
	  --area-report $(BUILD)/acq_corr/synth_area.txt $(MEASURE_TITLE) --rst > $(BUILD)/acq_corr/unit_area.rst.tmp
	mv $(BUILD)/acq_corr/unit_area.rst.tmp $(BUILD)/acq_corr/unit_area.rst
	@cat $(BUILD)/acq_corr/unit_area.rst

stage-area:
	$(PYTHON) scripts/stage_area.py $(BUILD)/acq_corr/synth.v $(MEASURE_LIBS) \
	  --product-bits $(PRODUCT_BITS) \
	  --area-report $(BUILD)/acq_corr/synth_area.txt $(MEASURE_TITLE) --rst > $(BUILD)/acq_corr/stage_area.rst.tmp
	mv $(BUILD)/acq_corr/stage_area.rst.tmp $(BUILD)/acq_corr/stage_area.rst
	@cat $(BUILD)/acq_corr/stage_area.rst

first-stage-paths:
	@mkdir -p $(BUILD)/acq_corr/first_stage
	env MEASURE_THREADS=$(MEASURE_THREADS) STDCELL_LIB=$(STDCELL_LIB_SLOW) MACRO_LIBS="$(SRAM_LIB_SLOW)" \
	  TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(SRAM_LEF)" \
	  MEASURE_NETLIST=$(BUILD)/acq_corr/synth.v MEASURE_RESULTS=$(BUILD)/acq_corr/synth_results.txt \
	  SDC_HELPER_DIR=/opt/signoff MEASURE_SDC=$(SDC_acq_corr) FIRST_STAGE=$(FIRST_STAGE) \
	  MEASURE_OUT=$(BUILD)/acq_corr/first_stage \
	  $(SYNTH_TOOL) tools/first_stage_paths.tcl > $(BUILD)/acq_corr/first_stage/paths.log 2>&1 \
	  || { cat $(BUILD)/acq_corr/first_stage/paths.log; exit 1; }
	@grep '^first stage paths:' $(BUILD)/acq_corr/first_stage/paths.log
	@for group in sram dump any; do \
	  echo "$$group: $$(grep -h -E '^(Startpoint|Endpoint)' $(BUILD)/acq_corr/first_stage/first_stage_$$group.txt | tr '\n' ' ')"; \
	done
