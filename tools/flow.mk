# Synthesis, layout and equivalence steps

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= /usr/local/bin/laypnr
EQUIV_TOOL ?= eqcheck
PYTHON ?= python3

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
STDCELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(BUILD)/kit/$(SRAM)_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM).lef

# Scan flops are swapped in after the floorplan, so synthesis must not take
# them as multiplexers. The RTL instantiates the clock gate sg13g2_slgcp_1
# by name, so neither synthesis nor the layout bars it.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*
LAYOUT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Run-time copies of the SRAM's Liberty. Its A_DOUT limit of 6.4e-14 is in
# farads where the file counts in pF, so repair buffered every SRAM output;
# the copy gives 0.064 pF, the end of the pin's own load tables.
SRAM_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
SRAM_LIBS := $(foreach corner,$(SRAM_CORNERS),$(BUILD)/kit/$(SRAM)_$(corner).lib)

$(BUILD)/kit/$(SRAM)_%.lib: $(PLATFORM_DIR)/lib/$(SRAM)_%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" -eq 1
	mv $@.tmp $@

# Real path of the build folder, which the equivalence checker needs
BUILD_REAL = $(realpath $(BUILD))

RESULTS = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base

# Module of a level, which a derivative level shares with the product it
# derives from, and a level's flow file, its own where it has one
MODULE = $(or $(MODULE_$(1)),$(1))
FLOW_FILE = $(firstword $(wildcard flow/$(1)/$(2)) flow/$(call MODULE,$(1))/$(2))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(BUILD))/$(1)/orfs \
  OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  PROJECT_DIR=$(CURDIR) \
  LEVEL_NETLIST=$(abspath $(BUILD))/$(1)/synth.v \
  LEVEL_SDC=$(CURDIR)/$(SDC_$(1)) \
  KIT_VIEWS=$(abspath $(BUILD))/kit \
  BUILD_DIR=$(abspath $(BUILD)) \
  STAGE_REPORTS=$(abspath $(BUILD))/$(1)/reports

# Clock tree options. The $$ keeps each value for the level's own settings,
# which the flow's make reads. -max_skew bounds the tree, which otherwise
# spends skew on timing. CTS_TIMING_DRIVEN = 0 builds it without the data
# paths.
CTS_TOOL_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $$(CTS_CLUSTER_SIZE) -distance_between_buffers $$(CTS_BUF_DISTANCE) \
  -max_skew $$(CTS_MAX_SKEW) $$(if $$(CTS_CLOCK_NETS),-clk_nets {$$(CTS_CLOCK_NETS)}) \
  $$(if $$(filter 0,$$(CTS_TIMING_DRIVEN)),-no_timing)

# Synthesis of one level
.PHONY: FORCE
FORCE:

# Fingerprint each script and setting file that a stage reads, so that only
# a change of content redoes the stage, never a new date alone (a fresh
# checkout, say)
STAMP = $(foreach file,$(1),$(BUILD)/stamps/$(file).sha256)

$(BUILD)/stamps/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "$< changed"; fi

define synth_rules
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/synth_count.txt

# Fingerprint the sources and the constraints by content, so that a new
# timestamp alone redoes nothing and every real edit redoes what reads them
$(BUILD)/$(1)/sources.sha256: FORCE
	@mkdir -p $(BUILD)/$(1)
	@{ sha256sum $$(RTL_$(1)) $$(wildcard constraints/$(call MODULE,$(1))_*.sdc); \
	  $$(if $$(DEFINES_$(1)),echo 'defines: $$(DEFINES_$(1))';) } > $$@.tmp
	@if cmp -s $$@.tmp $$@; then rm $$@.tmp; else mv $$@.tmp $$@; echo "sources of $(1) changed"; fi

$(BUILD)/$(1)/constraints.sha256: FORCE
	@mkdir -p $(BUILD)/$(1)
	@sha256sum $$(wildcard constraints/$(call MODULE,$(1))_*.sdc) > $$@.tmp
	@if cmp -s $$@.tmp $$@; then rm $$@.tmp; else mv $$@.tmp $$@; echo "constraints of $(1) changed"; fi

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/sources.sha256 $$(call STAMP,tools/synth.tcl) $(SRAM_LIB_SLOW) $$(MACRO_LEFS_$(1))
	@mkdir -p $(BUILD)/$(1)
	@echo "synthesis: $(1)"
	@rm -rf $(BUILD)/$(1)/stages
	env SYNTH_TOP=$(call MODULE,$(1)) SYNTH_DEFINES="$$(DEFINES_$(1))" SYNTH_OUT_DIR=$(BUILD)/$(1) SYNTH_THREADS=$(THREADS) \
	  STDCELL_LIB=$(STDCELL_LIB_SLOW) MACRO_LIBS="$(SRAM_LIB_SLOW) $$(MACRO_LIBS_$(1))" \
	  TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(SRAM_LEF) $$(MACRO_LEFS_$(1))" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$$(BLACKBOX_$(1))" \
	  SYNTH_PARAMETERS="$$(PARAMETERS_$(1))" SYNTH_FILES="$$(RTL_$(1))" \
	  SDC_HELPER_DIR=/opt/signoff SYNTH_SDC=$$(SDC_$(1)) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -E '^(Error|Warning)' $(BUILD)/$(1)/synth.log | sort | uniq -c | sort -rn | head -20 || true

$(BUILD)/$(1)/synth_count.txt: $(BUILD)/$(1)/synth.v scripts/count_cells.py $$(COUNT_DEPS_$(1))
	$(PYTHON) scripts/count_cells.py --netlist $$< --top $(call MODULE,$(1)) \
	  --liberty $(STDCELL_LIB_SLOW) --liberty $(SRAM_LIB_SLOW) $$(COUNT_ARGS_$(1)) | tee $$@
endef

# Databases that the placement checks read, and whether cells sit on rows
STAGE_ODB_gp := 3_3_place_gp.odb
STAGE_ODB_placed := 3_place.odb
STAGE_LEGAL_gp := 0
STAGE_LEGAL_placed := 1

# Routed database that the final stage reads
ROUTED_ODB = $(call RESULTS,$(1))/$(if $(ECO_$(1)),5_4_eco,5_route).odb

# ECO on the routed database. It writes the routed start as a DEF for the
# frozen-layout check, and its figures to eco/eco.txt. The router's run
# script leaves no status, so the database is written under another name
# and taken only if it is there.
define eco_rules
$(call RESULTS,$(1))/5_4_eco.odb: $(call RESULTS,$(1))/5_route.odb \
  $$(call STAMP,$(ECO_$(1)) flow/common/modes.tcl flow/common/global_route.tcl flow/common/routing_layers.tcl)
	@mkdir -p $(BUILD)/$(1)/eco
	rm -f $(call RESULTS,$(1))/5_4_eco.tmp.odb
	$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/$(ECO_$(1)) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_ODB=$(abspath $(call RESULTS,$(1)))/5_4_eco.tmp.odb ECO_DIR=$(abspath $(BUILD))/$(1)/eco \
	  ECO_REPORT=$(abspath $(BUILD))/$(1)/eco/eco.txt ECO_START_DEF=$(abspath $(BUILD))/$(1)/eco_start.def \
	  ECO_SAFE_SDC=$(CURDIR)/constraints/$(call MODULE,$(1))_reduced_power.sdc
	test -f $(call RESULTS,$(1))/5_4_eco.tmp.odb
	mv $(call RESULTS,$(1))/5_4_eco.tmp.odb $$@

.PHONY: eco-$(1)
eco-$(1): $(call RESULTS,$(1))/5_4_eco.odb
endef

# Layout of one level to GDS. Each stage has its own rule, so make starts
# again from the first stage whose inputs changed. Each stage leaves its
# database, and each up to placement a DEF of it too.
define layout_rules
# Copy only a changed netlist, so that make redoes no layout for a synthesis
# that gave the same result. The SDC sources the level's other constraint
# files, so its copy follows all of them.
$(call RESULTS,$(1))/1_2_yosys.v: $(BUILD)/$(1)/synth.v
	@mkdir -p $$(dir $$@)
	cmp -s $$< $$@ || cp $$< $$@

$(call RESULTS,$(1))/1_2_yosys.sdc: $(BUILD)/$(1)/constraints.sha256
	@mkdir -p $$(dir $$@)
	cp $$(SDC_$(1)) $$@

$(call RESULTS,$(1))/1_synth.odb: $(call RESULTS,$(1))/1_2_yosys.v $(call RESULTS,$(1))/1_2_yosys.sdc $$(call STAMP,$$(sort flow/$(1)/config.mk $(call FLOW_FILE,$(1),config.mk))) $(SRAM_LIBS) \
  $$(MACRO_VIEWS_$(1))
	$(call ORFS,$(1)) do-1_synth
	$(call ORFS,$(1)) 1_synth.odb.def

$(call RESULTS,$(1))/2_1_floorplan.odb: $(call RESULTS,$(1))/1_synth.odb \
  $$(call STAMP,flow/common/post_floorplan.tcl flow/common/scan_swap.tcl flow/common/tie_share.tcl flow/common/tracks.tcl flow/common/routing_layers.tcl)
	$(call ORFS,$(1)) do-2_1_floorplan
	$(call ORFS,$(1)) 2_1_floorplan.odb.def

$(call RESULTS,$(1))/2_2_floorplan_macro.odb: $(call RESULTS,$(1))/2_1_floorplan.odb $$(call STAMP,$(call FLOW_FILE,$(1),macros.tcl))
	$(call ORFS,$(1)) do-2_2_floorplan_macro
	$(call ORFS,$(1)) 2_2_floorplan_macro.odb.def

$(call RESULTS,$(1))/2_3_floorplan_tapcell.odb: $(call RESULTS,$(1))/2_2_floorplan_macro.odb $$(call STAMP,flow/common/tapcell.tcl flow/common/spares.tcl flow/common/tie_share.tcl)
	$(call ORFS,$(1)) do-2_3_floorplan_tapcell
	$(call ORFS,$(1)) 2_3_floorplan_tapcell.odb.def

$(call RESULTS,$(1))/2_floorplan.odb: $(call RESULTS,$(1))/2_3_floorplan_tapcell.odb $$(call STAMP,$(call FLOW_FILE,$(1),pdn.tcl))
	$(call ORFS,$(1)) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call ORFS,$(1)) 2_floorplan.odb.def

$(call RESULTS,$(1))/3_1_place_gp_skip_io.odb: $(call RESULTS,$(1))/2_floorplan.odb
	$(call ORFS,$(1)) do-3_1_place_gp_skip_io
	$(call ORFS,$(1)) 3_1_place_gp_skip_io.odb.def

$(call RESULTS,$(1))/3_2_place_iop.odb: $(call RESULTS,$(1))/3_1_place_gp_skip_io.odb $$(call STAMP,$(call FLOW_FILE,$(1),pins.tcl) $$(PIN_DEPS_$(1)))
	$(call ORFS,$(1)) do-3_2_place_iop
	$(call ORFS,$(1)) 3_2_place_iop.odb.def

$(call RESULTS,$(1))/3_3_place_gp.odb: $(call RESULTS,$(1))/3_2_place_iop.odb $$(call STAMP,flow/common/scan_stitch.tcl flow/common/spare_clocks.tcl)
	$(call ORFS,$(1)) do-3_3_place_gp
	$(call ORFS,$(1)) 3_3_place_gp.odb.def

$(call RESULTS,$(1))/3_place.odb: $(call RESULTS,$(1))/3_3_place_gp.odb $$(call STAMP,flow/common/sram_order.tcl flow/common/pre_resize.tcl flow/common/tie_share.tcl flow/common/clock_gates.tcl)
	$(call ORFS,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call ORFS,$(1)) 3_place.odb.def

$(BUILD)/$(1)/placed.def: $(call RESULTS,$(1))/3_place.odb
	cp $(call RESULTS,$(1))/3_place.odb.def $$@
	cp $(call RESULTS,$(1))/3_place.odb $(BUILD)/$(1)/placed.odb

# Check the design after global placement and after legal placement
$(BUILD)/$(1)/check_%.txt: $$(call STAMP,flow/common/check_place.tcl) $(call RESULTS,$(1))/3_place.odb
	@mkdir -p $(BUILD)/$(1)/reports_$$*
	$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=check_$$* \
	  CHECK_ODB=$(abspath $(call RESULTS,$(1)))/$$(STAGE_ODB_$$*) CHECK_REPORTS=$(abspath $(BUILD))/$(1)/reports_$$* \
	  CHECK_RESULT=$$(abspath $$@) CHECK_LEGAL=$$(STAGE_LEGAL_$$*)
	@test -f $$@

# Clock tree, with timing repaired after the constraints are read again
$(call RESULTS,$(1))/4_cts.odb: $(call RESULTS,$(1))/3_place.odb \
  $$(call STAMP,$$(sort $(call FLOW_FILE,$(1),finish.mk) $$(wildcard flow/$(1)/finish.mk)) flow/common/post_cts.tcl flow/common/sram_clock.tcl flow/common/modes.tcl \
    $$(filter-out $(ECO_$(1)),$$(sort $$(wildcard flow/$(1)/*.tcl flow/$(call MODULE,$(1))/*.tcl))))
	$(call ORFS,$(1)) do-4_1_cts do-4_cts CTS_ARGS='$$(CTS_TOOL_ARGS)'

# Global route, its repair and antenna diodes
$(call RESULTS,$(1))/5_1_grt.odb: $(call RESULTS,$(1))/4_cts.odb \
  $$(call STAMP,flow/common/global_route.tcl flow/common/post_global_route.tcl $$(sort $$(wildcard flow/$(1)/pre_global_route.tcl flow/$(call MODULE,$(1))/pre_global_route.tcl)))
	$(call ORFS,$(1)) do-5_1_grt

# Detailed route, repair on extracted parasitics, and fill cells
$(call RESULTS,$(1))/5_route.odb: $(call RESULTS,$(1))/5_1_grt.odb $$(call STAMP,tools/post_route.tcl)
	$(call ORFS,$(1)) do-5_2_route POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/post_route.tcl
	$(call ORFS,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist and extracted timing. A level with an ECO
# takes the ECO's database in place of the fill step's copy.
$(call RESULTS,$(1))/6_final.odb: $(call ROUTED_ODB,$(1)) $$(call STAMP,flow/common/post_final_report.tcl)
	$(if $(ECO_$(1)),cp $(call ROUTED_ODB,$(1)) $(call RESULTS,$(1))/6_1_fill.odb,$(call ORFS,$(1)) do-6_1_fill)
	$(call ORFS,$(1)) do-6_1_fill.sdc do-6_final.sdc do-6_report

$(call RESULTS,$(1))/6_final.gds: $(call RESULTS,$(1))/6_final.odb $$(GDS_DEPS_$(1))
	$(call ORFS,$(1)) do-gds

$(BUILD)/$(1)/final.def: $(call RESULTS,$(1))/6_final.odb
	cp $(call RESULTS,$(1))/6_final.def $$@
	cp $(call RESULTS,$(1))/6_final.odb $(BUILD)/$(1)/final.odb

$(BUILD)/$(1)/final.gds: $(call RESULTS,$(1))/6_final.gds
	cp $$< $$@

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): $(call RESULTS,$(1))/4_cts.odb
grt-$(1): $(call RESULTS,$(1))/5_1_grt.odb
route-$(1): $(call RESULTS,$(1))/5_route.odb
final-$(1): $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds

# Abstract of the routed block for the level above: its LEF, and timing
# views of each functional mode, written one corner a session, since with
# several corners loaded the fast view takes the slow clock-to-output. The
# views come from each mode's SDC without set_driving_cell, which would count
# the port's driver into every arc and names the slow library. The first
# mode's views are the level's own.
$(BUILD)/$(1)/$(call MODULE,$(1)).lef: $(call RESULTS,$(1))/6_final.odb $$(call STAMP,flow/common/mode_sdc.tcl) $(BUILD)/$(1)/constraints.sha256
	cp $(call RESULTS,$(1))/6_final.odb $(call RESULTS,$(1))/6_9_abstract.odb
	cp $(call RESULTS,$(1))/6_final.spef $(call RESULTS,$(1))/6_9_abstract.spef
	$$(foreach mode,$$(VIEW_MODES_$(1)),\
	  $(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/mode_sdc.tcl RUN_LOG_NAME_STEM=mode_sdc_$$(mode) \
	    MODE_SDC=$(CURDIR)/constraints/$(call MODULE,$(1))_$$(mode).sdc MODE_SDC_OUT=$(abspath $(call RESULTS,$(1)))/6_9_$$(mode).sdc && \
	  sed '/^set_driving_cell/d' $(call RESULTS,$(1))/6_9_$$(mode).sdc > $(call RESULTS,$(1))/6_9_abstract.sdc && \
	  $$(foreach corner,slow fast typ,$(call ORFS,$(1)) do-generate_abstract ABSTRACT_SOURCE=6_9_abstract CORNERS=$$(corner) && \
	    cp $(call RESULTS,$(1))/$(call MODULE,$(1))_$$(corner).lib $(BUILD)/$(1)/$(call MODULE,$(1))_$$(mode)_$$(corner).lib && ) true && ) true
	$$(foreach corner,slow fast typ,cp $(BUILD)/$(1)/$(call MODULE,$(1))_$$(firstword $$(VIEW_MODES_$(1)))_$$(corner).lib $(BUILD)/$(1)/$(call MODULE,$(1))_$$(corner).lib && ) true
	cp $(call RESULTS,$(1))/$(call MODULE,$(1)).lef $$@

.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/$(1)/$(call MODULE,$(1)).lef

.PHONY: place-$(1)
place-$(1): $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/check_gp.txt $(BUILD)/$(1)/check_placed.txt
endef

# Equivalence of the placed netlist with the RTL, with the scan outputs taken
# off both and scan_en held at 0. The layout's copies of each clock gate are
# merged back into their gate first, since the checker pairs none of them.
define equiv_rules
$(BUILD)/$(1)/equiv.txt: $(call RESULTS,$(1))/3_place.odb $(BUILD)/$(1)/sources.sha256 \
  $$(call STAMP,tools/equiv.yaml.in scripts/remove_ports.py scripts/merge_gate_copies.py)
	@echo "equivalence: $(1)"
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/in
	$(call ORFS,$(1)) 3_place.odb.v
	$(PYTHON) scripts/remove_ports.py $(call RESULTS,$(1))/3_place.odb.v $(BUILD)/$(1)/equiv/ports.v \
	  --top $(call MODULE,$(1)) $$(foreach port,$$(EQUIV_REMOVE_$(1)),--port $$(port))
	$(PYTHON) scripts/merge_gate_copies.py $(BUILD)/$(1)/equiv/ports.v $(BUILD)/$(1)/equiv/in/net.v
	$(SYNTH_TOOL) ref --top $(call MODULE,$(1)) $$(foreach define,$$(DEFINES_$(1)),-D $$(define)) --lib $(STDCELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
	  $$(foreach port,$$(EQUIV_REMOVE_$(1)),--remove-port $$(port)) \
	  --findings $(BUILD)/$(1)/equiv/in/ref.found -o $(BUILD)/$(1)/equiv/in/ref.v $$(RTL_$(1))
	cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/equiv/in/stages
	sed -e 's|@TOP@|$(call MODULE,$(1))|' -e "s|@LIBS@|'$(STDCELL_LIB_SLOW)', '$(abspath $(SRAM_LIB_SLOW))'|" \
	  -e "s|@CLOCKS@|$$(EQUIV_CLOCKS_$(1))|" -e "s|@CONSTANTS@|$$(EQUIV_CONSTANTS_$(1))|" \
	  -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml.in > $(BUILD)/$(1)/equiv/job.yaml
	cd $$(BUILD_REAL)/$(1)/equiv && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -5 run.log; echo "equivalence exit $$$$status" > ../equiv.tmp; test $$$$status -eq 0
	mv $(BUILD)/$(1)/equiv.tmp $$@

.PHONY: equiv-$(1)
equiv-$(1): $(BUILD)/$(1)/equiv.txt
endef

# Layout pictures of the placed and the routed level. The viewer leaves out
# cells under about one pixel, so a die wider than 3,200 um takes a wider
# picture, or its placed cells vanish.
IMAGE_WIDTH_burwell_acq_l40 := 960

doc/images/%_placed.png: $(BUILD)/%/placed.def flow/common/save_image.tcl scripts/shrink_image.py
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
	  MACRO_LEFS="$(SRAM_LEF) $(MACRO_LEFS_$*)" IMAGE_DEF=$(abspath $<) \
	  IMAGE_FILE=$(abspath $(BUILD))/$*/placed.png IMAGE_WIDTH=$(or $(IMAGE_WIDTH_$*),900) \
	  openroad -no_init -exit flow/common/save_image.tcl > $(BUILD)/$*/image.log 2>&1
	$(PYTHON) scripts/shrink_image.py $(BUILD)/$*/placed.png $@

doc/images/%_routed.png: $(BUILD)/%/final.def flow/common/save_image.tcl scripts/shrink_image.py
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
	  MACRO_LEFS="$(SRAM_LEF) $(MACRO_LEFS_$*)" IMAGE_DEF=$(abspath $<) \
	  IMAGE_FILE=$(abspath $(BUILD))/$*/routed.png IMAGE_WIDTH=900 \
	  openroad -no_init -exit flow/common/save_image.tcl > $(BUILD)/$*/image_routed.log 2>&1
	$(PYTHON) scripts/shrink_image.py $(BUILD)/$*/routed.png $@

# Clock mux group of the top, with its cells highlighted and the clock pins'
# wires shown. Highlights need the GUI, which runs off screen.
MUX_AREA := 1720 933 1790 1003
MUX_CELLS := u_scan_mux_fast.* u_scan_mux_safe.* u_scan_mux_core.* u_clock_mux.* clk_core_root_buffer

doc/images/burwell_acq_mux.png: flow/common/save_image.tcl scripts/shrink_image.py $(BUILD)/burwell_acq/final.def
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
	  MACRO_LEFS="$(SRAM_LEF) $(MACRO_LEFS_burwell_acq)" IMAGE_AREA="$(MUX_AREA)" \
	  IMAGE_NETS="clk_fast clk_safe" IMAGE_CELLS="$(MUX_CELLS)" \
	  IMAGE_DEF=$(abspath $(BUILD))/burwell_acq/final.def \
	  IMAGE_FILE=$(abspath $(BUILD))/burwell_acq/mux.png IMAGE_WIDTH=600 \
	  openroad -no_init -gui -exit flow/common/save_image.tcl > $(BUILD)/burwell_acq/image_mux.log 2>&1
	$(PYTHON) scripts/shrink_image.py $(BUILD)/burwell_acq/mux.png $@

# Each level with its spare groups highlighted
doc/images/%_spares.png: $(BUILD)/%/final.def flow/common/save_image.tcl scripts/shrink_image.py
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
	  MACRO_LEFS="$(SRAM_LEF) $(MACRO_LEFS_$*)" IMAGE_CELLS="spare_*" \
	  IMAGE_AREA="$$(sed -n 's/^export DIE_AREA = //p' flow/$*/config.mk)" \
	  IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $(BUILD))/$*/spares.png IMAGE_WIDTH=900 \
	  openroad -no_init -gui -exit flow/common/save_image.tcl > $(BUILD)/$*/image_spares.log 2>&1
	$(PYTHON) scripts/shrink_image.py $(BUILD)/$*/spares.png $@

.PHONY: images
images: $(foreach level,$(LEVELS),doc/images/$(level)_placed.png doc/images/$(level)_routed.png doc/images/$(level)_spares.png) \
  doc/images/burwell_acq_mux.png

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))
$(foreach level,$(LEVELS),$(if $(ECO_$(level)),$(eval $(call eco_rules,$(level)))))
