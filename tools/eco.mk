# Default-threshold flag ECO on release 1.6's routed top: synthesis and layout steps

# The ECO is a level of its own, in its own folder, under the top's design
# name, so that release 1.6's results stay as they are
ECO_LEVEL := burwell_acq_eco
ECO_DIR ?= $(BUILD)/$(ECO_LEVEL)
ECO_SRC ?= $(ECO_DIR)/src
ECO_RESULTS = $(ECO_DIR)/orfs/results/ihp-sg13g2/burwell_acq/base
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_burwell_acq) $(ECO_NEW_RTL))

# Release 1.6 was built at 8 threads, and its layout repeats exactly only
# at that count
RELEASE_THREADS := 8

# Patched sources, fingerprinted by content
$(ECO_DIR)/sources.sha256: FORCE
	@mkdir -p $(ECO_DIR)
	$(if $(ECO_NO_APPLY),,@$(MAKE) --no-print-directory eco-src)
	@sha256sum $(ECO_RTL) $(wildcard constraints/burwell_acq_*.sdc) > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "sources of $(ECO_LEVEL) changed"; fi

# Synthesis of the patched RTL with the release's script and settings
$(ECO_DIR)/synth.v: $(ECO_DIR)/sources.sha256 $(call STAMP,tools/synth.tcl) $(SRAM_LIB_SLOW) $(MACRO_LEFS_burwell_acq)
	@echo "synthesis: $(ECO_LEVEL)"
	@rm -rf $(ECO_DIR)/stages
	env SYNTH_TOP=burwell_acq SYNTH_OUT_DIR=$(ECO_DIR) SYNTH_THREADS=$(RELEASE_THREADS) \
	  STDCELL_LIB=$(STDCELL_LIB_SLOW) MACRO_LIBS="$(SRAM_LIB_SLOW) $(MACRO_LIBS_burwell_acq)" \
	  TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(SRAM_LEF) $(MACRO_LEFS_burwell_acq)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOX_burwell_acq)" \
	  SYNTH_PARAMETERS="$(PARAMETERS_burwell_acq)" SYNTH_FILES="$(ECO_RTL)" \
	  SDC_HELPER_DIR=/opt/signoff SYNTH_SDC=$(SDC_burwell_acq) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(ECO_DIR)/synth.log 2>&1 \
	  || { tail -40 $(ECO_DIR)/synth.log; exit 1; }

$(ECO_DIR)/synth_count.txt: $(ECO_DIR)/synth.v scripts/count_cells.py $(COUNT_DEPS_burwell_acq)
	$(PYTHON) scripts/count_cells.py --netlist $< --top burwell_acq \
	  --liberty $(STDCELL_LIB_SLOW) --liberty $(SRAM_LIB_SLOW) $(COUNT_ARGS_burwell_acq) | tee $@

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth.v $(ECO_DIR)/synth_count.txt

# The flow on the ECO's folder, at the release's thread count
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/burwell_acq/config.mk \
  WORK_HOME=$(abspath $(ECO_DIR))/orfs \
  OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(RELEASE_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  PROJECT_DIR=$(CURDIR) \
  LEVEL_NETLIST=$(abspath $(ECO_DIR))/synth.v \
  LEVEL_SDC=$(CURDIR)/$(SDC_burwell_acq) \
  KIT_VIEWS=$(abspath $(BUILD))/kit \
  BUILD_DIR=$(abspath $(BUILD)) \
  STAGE_REPORTS=$(abspath $(ECO_DIR))/reports

# Release 1.6's final routed top, the database that its GDS was written
# from, taken only once its DEF and GDS match the release's checksums
ECO_START_RESULTS = $(call RESULTS,burwell_acq)
ECO_LIBERTY := --liberty $(STDCELL_LIB_SLOW) --liberty $(SRAM_LIB_SLOW) --liberty $(BUILD)/acq_corr/acq_corr_slow.lib

$(ECO_DIR)/start.odb: $(BUILD)/burwell_acq/final.def $(BUILD)/burwell_acq/final.gds \
  $(BUILD)/acq_corr/final.def $(BUILD)/acq_corr/final.gds eco/release_1_6.sha256 scripts/release_checksums.py
	@mkdir -p $(ECO_DIR)
	$(MAKE) --no-print-directory release-checksums
	cp $(ECO_START_RESULTS)/6_final.odb $@.tmp
	cp $(ECO_START_RESULTS)/6_final.v $(ECO_DIR)/start.v
	cp $(ECO_START_RESULTS)/6_final.def $(ECO_DIR)/start.def
	mv $@.tmp $@

# Map the patch onto the spare cells nearest to the logic that it joins
$(ECO_DIR)/mapping.tcl: $(ECO_DIR)/synth.v $(ECO_DIR)/start.odb scripts/eco_spare_map.py
	$(PYTHON) scripts/eco_spare_map.py --new $(ECO_DIR)/synth.v --layout $(ECO_DIR)/start.v \
	  --def $(ECO_DIR)/start.def $(ECO_LIBERTY) --tcl $@.tmp --report $(ECO_DIR)/mapping.txt \
	  --used $(ECO_DIR)/spares_used.txt
	mv $@.tmp $@

# Connect the spares and route the changed nets on Metal2 and Metal3 with
# every other net held
ECO_MIN_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/burwell_acq/config.mk)
ECO_MAX_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/burwell_acq/config.mk)
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/mapping.tcl $(ECO_DIR)/start.odb \
  $(call STAMP,flow/eco/apply_spares.tcl tools/eco_net_layers.tcl)
	@mkdir -p $(ECO_RESULTS) $(ECO_DIR)/logs
	env ECO_LIBERTY=$(STDCELL_LIB_SLOW) ECO_START=$(abspath $(ECO_DIR))/start.odb \
	  ECO_MAPPING=$(abspath $(ECO_DIR))/mapping.tcl ECO_OUT=$(abspath $@).tmp \
	  ECO_ANTENNA_REPORT=$(abspath $(ECO_DIR))/eco_antennas.txt \
	  MIN_ROUTING_LAYER=$(ECO_MIN_LAYER) MAX_ROUTING_LAYER=$(ECO_MAX_LAYER) \
	  ECO_NET_LAYERS_TCL=$(CURDIR)/tools/eco_net_layers.tcl ECO_NET_LAYERS=Metal2-Metal3 \
	  ECO_ROUTE_ARGS=-skip_antennas \
	  $(PNR_TOOL) -no_init -no_splash -threads $(RELEASE_THREADS) -exit flow/eco/apply_spares.tcl \
	  > $(ECO_DIR)/logs/apply_spares.log 2>&1 || { tail -30 $(ECO_DIR)/logs/apply_spares.log; exit 1; }
	grep '^ECO:' $(ECO_DIR)/logs/apply_spares.log > $(ECO_DIR)/eco.txt
	cp $(ECO_START_RESULTS)/5_route.sdc $(ECO_START_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	mv $@.tmp $@

# Final database, extraction and GDS, as the top's own final stage
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(call STAMP,flow/common/post_final_report.tcl)
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(GDS_DEPS_burwell_acq)
	$(ECO_ORFS) do-gds

$(ECO_DIR)/final.def: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(ECO_RESULTS)/6_final.gds
	cp $< $@

.PHONY: eco
eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/synth_count.txt

# Picture of the changed area: the nets that the ECO changed highlighted
# over the used spare groups
ECO_AREA := 1640 1140 2070 1430
ECO_IMAGE_NETS = $(shell sed -n 's/^net \([^:]*\): .*/\1/p' $(ECO_DIR)/net_diff.txt 2>/dev/null)

doc/images/burwell_acq_eco_change.png: $(ECO_DIR)/final.def flow/common/save_image.tcl scripts/shrink_image.py
	test -s $(ECO_DIR)/net_diff.txt
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
	  MACRO_LEFS="$(SRAM_LEF) $(MACRO_LEFS_burwell_acq)" IMAGE_AREA="$(ECO_AREA)" \
	  IMAGE_NETS="$(ECO_IMAGE_NETS)" IMAGE_CELLS="$$(sed -n 's/^\(spare_[0-9]*_[a-z0-9_]*\) .*/\1/p' $(ECO_DIR)/spares_used.txt)" \
	  IMAGE_HIDE="{Instances/Physical/*} {Instances/StdCells/*}" \
	  IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $(ECO_DIR))/change.png IMAGE_WIDTH=900 \
	  openroad -no_init -gui -exit flow/common/save_image.tcl > $(ECO_DIR)/image_change.log 2>&1
	$(PYTHON) scripts/shrink_image.py $(ECO_DIR)/change.png $@

.PHONY: eco-images
eco-images: doc/images/burwell_acq_eco_change.png
