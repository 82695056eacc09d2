# Search-edge flag ECO on release 1.4's routed top

# The ECO is a level of its own. Its flow runs in its own folder under the
# top's design name, so that the top's own results stay as they are.
ECO_LEVEL := burwell_acq_eco
ECO_DIR ?= $(BUILD)/$(ECO_LEVEL)
ECO_SRC ?= $(ECO_DIR)/src
ECO_RESULTS = $(ECO_DIR)/orfs/results/ihp-sg13g2/burwell_acq/base
ECO_LOGS = $(ECO_DIR)/orfs/logs/ihp-sg13g2/burwell_acq/base
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_burwell_acq) $(ECO_NEW_RTL))

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/burwell_acq/config.mk \
  WORK_HOME=$(abspath $(ECO_DIR))/orfs \
  OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  PROJECT_DIR=$(CURDIR) \
  LEVEL_NETLIST=$(abspath $(ECO_DIR))/synth.v \
  LEVEL_SDC=$(CURDIR)/$(SDC_burwell_acq) \
  KIT_VIEWS=$(abspath $(BUILD))/kit \
  BUILD_DIR=$(abspath $(BUILD)) \
  STAGE_REPORTS=$(abspath $(ECO_DIR))/reports

# Patched sources, fingerprinted by content
$(ECO_DIR)/sources.sha256: FORCE
	@mkdir -p $(ECO_DIR)
	$(if $(ECO_NO_APPLY),,@$(MAKE) --no-print-directory eco-src)
	@sha256sum $(ECO_RTL) $(wildcard constraints/burwell_acq_*.sdc) > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "sources of $(ECO_LEVEL) changed"; fi

# Synthesis of the patched RTL with the release's settings
$(ECO_DIR)/synth.v: $(ECO_DIR)/sources.sha256 $(call STAMP,tools/synth.tcl) $(SRAM_LIB_SLOW) $(MACRO_LEFS_burwell_acq)
	@echo "synthesis: $(ECO_LEVEL)"
	@rm -rf $(ECO_DIR)/stages
	env SYNTH_TOP=burwell_acq SYNTH_OUT_DIR=$(ECO_DIR) SYNTH_THREADS=$(THREADS) \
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

# Netlist difference in the decision unit, and the patch that the layout
# script applies. The routed netlist tells which released nets still exist.
ECO_LIBERTY := --liberty $(STDCELL_LIB_SLOW) --liberty $(SRAM_LIB_SLOW) --liberty $(BUILD)/acq_corr/acq_corr_slow.lib

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/synth.v $(BUILD)/burwell_acq/synth.v $(call RESULTS,burwell_acq)/6_final.v scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --old $(BUILD)/burwell_acq/synth.v --new $(ECO_DIR)/synth.v \
	  --layout $(call RESULTS,burwell_acq)/6_final.v $(ECO_LIBERTY) --scope u_decision. \
	  --tcl $@.tmp --report $(ECO_DIR)/difference.txt > $(ECO_DIR)/difference.log
	mv $@.tmp $@

# Start from a copy of release 1.4's routed top, taken before fill
$(ECO_RESULTS)/eco_start.odb: $(call RESULTS,burwell_acq)/5_route.odb
	@mkdir -p $(ECO_RESULTS)
	cp $(call RESULTS,burwell_acq)/5_2_route.odb $@
	cp $(call RESULTS,burwell_acq)/5_route.sdc $(ECO_RESULTS)/eco_start.sdc

# Apply the patch, place, route and fill. The run script leaves no status,
# so the database is written under another name and taken only if it is there.
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/eco_start.odb $(ECO_DIR)/patch.tcl \
  $(call STAMP,flow/eco/apply_patch.tcl flow/common/modes.tcl flow/common/global_route.tcl flow/common/routing_layers.tcl)
	rm -f $(ECO_RESULTS)/5_4_eco.tmp.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/apply_patch.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_START=eco_start.odb ECO_START_SDC=eco_start.sdc ECO_PATCH=$(abspath $(ECO_DIR))/patch.tcl \
	  ECO_ODB=$(abspath $(ECO_RESULTS))/5_4_eco.tmp.odb ECO_DIR=$(abspath $(ECO_DIR)) \
	  ECO_REPORT=$(abspath $(ECO_DIR))/eco.txt ECO_START_DEF=$(abspath $(ECO_DIR))/eco_start.def
	test -f $(ECO_RESULTS)/5_4_eco.tmp.odb
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/5_route.sdc
	mv $(ECO_RESULTS)/5_4_eco.tmp.odb $@

# Final database, extraction and GDS, as the top's own final stage
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb $(call STAMP,flow/common/post_final_report.tcl)
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(GDS_DEPS_burwell_acq)
	$(ECO_ORFS) do-gds

$(ECO_DIR)/final.def: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(ECO_RESULTS)/6_final.gds
	cp $< $@

.PHONY: eco
eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/synth_count.txt

# Pictures of the ECO's routed top, and of the changed area with the new
# cells and their nets highlighted
ECO_AREA := 1470 890 2090 1240

doc/images/burwell_acq_eco_routed.png: $(ECO_DIR)/final.def flow/common/save_image.tcl scripts/shrink_image.py
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
	  MACRO_LEFS="$(SRAM_LEF) $(MACRO_LEFS_burwell_acq)" IMAGE_DEF=$(abspath $<) \
	  IMAGE_FILE=$(abspath $(ECO_DIR))/routed.png IMAGE_WIDTH=900 \
	  openroad -no_init -exit flow/common/save_image.tcl > $(ECO_DIR)/image_routed.log 2>&1
	$(PYTHON) scripts/shrink_image.py $(ECO_DIR)/routed.png $@

doc/images/burwell_acq_eco_change.png: $(ECO_DIR)/final.def flow/common/save_image.tcl scripts/shrink_image.py
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
	  MACRO_LEFS="$(SRAM_LEF) $(MACRO_LEFS_burwell_acq)" IMAGE_AREA="$(ECO_AREA)" \
	  IMAGE_NETS="eco_edge_*" IMAGE_CELLS="eco_edge_*" IMAGE_DEF=$(abspath $<) \
	  IMAGE_FILE=$(abspath $(ECO_DIR))/change.png IMAGE_WIDTH=900 \
	  openroad -no_init -gui -exit flow/common/save_image.tcl > $(ECO_DIR)/image_change.log 2>&1
	$(PYTHON) scripts/shrink_image.py $(ECO_DIR)/change.png $@

.PHONY: eco-images
eco-images: doc/images/burwell_acq_eco_routed.png doc/images/burwell_acq_eco_change.png
