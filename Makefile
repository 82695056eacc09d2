# Burwell-ACQ build

THREADS ?= 6
BUILD ?= build

# Levels of the 32-lane product, then of its 40-lane derivative. The
# derivative's levels build the same modules from the same sources, with the
# defines of their design files, into folders of their own.
LEVELS := acq_corr burwell_acq acq_corr_l40 burwell_acq_l40
MODULE_acq_corr_l40 := acq_corr
MODULE_burwell_acq_l40 := burwell_acq
DESIGN_acq_corr := designs/acq_corr.json
DESIGN_burwell_acq := design.json
DESIGN_acq_corr_l40 := designs/acq_corr_l40.json
DESIGN_burwell_acq_l40 := designs/burwell_acq_l40.json
$(foreach level,$(LEVELS),$(eval DEFINES_$(level) := $(shell python3 scripts/design_defines.py $(DESIGN_$(level)) || echo FAILED)))
$(foreach level,$(LEVELS),$(if $(filter FAILED,$(DEFINES_$(level))),$(error the defines of $(DESIGN_$(level)) can't be read)))

# RTL of each level
RTL_acq_corr := rtl/common/acq_clock_gate.sv rtl/common/acq_sram.sv $(sort $(wildcard rtl/corr/*.sv))
RTL_burwell_acq := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) rtl/corr/acq_corr.sv

# Synthesis constraints, the fastest mode
SDC_acq_corr := constraints/acq_corr_full_rate.sdc
SDC_burwell_acq := constraints/burwell_acq_full_rate.sdc

# Equivalence: clocks, held inputs and the scan outputs, which the RTL ties low
EQUIV_CLOCKS_acq_corr := 'clk_core'
EQUIV_CONSTANTS_acq_corr := scan_en: 0
EQUIV_REMOVE_acq_corr := scan_out

# The top takes the correlator as a hardened block
BLACKBOX_burwell_acq := acq_corr
COUNT_ARGS_burwell_acq := --block acq_corr=$(BUILD)/acq_corr/synth.v
COUNT_DEPS_burwell_acq := $(BUILD)/acq_corr/synth.v

# Timing views of the correlator, one set for each functional mode
VIEW_MODES_acq_corr := full_rate reduced_power
VIEW_MODES_acq_corr_l40 := $(VIEW_MODES_acq_corr)

# The derivative's levels take the product's sources and constraints, and
# its top takes the derivative's correlator
RTL_acq_corr_l40 := $(RTL_acq_corr)
RTL_burwell_acq_l40 := $(RTL_burwell_acq)
SDC_acq_corr_l40 := $(SDC_acq_corr)
SDC_burwell_acq_l40 := $(SDC_burwell_acq)
EQUIV_CLOCKS_acq_corr_l40 := $(EQUIV_CLOCKS_acq_corr)
EQUIV_CONSTANTS_acq_corr_l40 := $(EQUIV_CONSTANTS_acq_corr)
EQUIV_REMOVE_acq_corr_l40 := $(EQUIV_REMOVE_acq_corr)
BLACKBOX_burwell_acq_l40 := acq_corr
COUNT_ARGS_burwell_acq_l40 := --block acq_corr=$(BUILD)/acq_corr_l40/synth.v
COUNT_DEPS_burwell_acq_l40 := $(BUILD)/acq_corr_l40/synth.v

# The top reads the routed correlator's abstract and merges its GDS
MACRO_LIBS_burwell_acq = $(BUILD)/acq_corr/acq_corr_slow.lib
MACRO_LEFS_burwell_acq = $(BUILD)/acq_corr/acq_corr.lef
GDS_DEPS_burwell_acq = $(BUILD)/acq_corr/final.gds
MACRO_VIEWS_burwell_acq = $(foreach corner,slow fast typ,$(BUILD)/acq_corr/acq_corr_$(corner).lib)
MACRO_LIBS_burwell_acq_l40 = $(BUILD)/acq_corr_l40/acq_corr_slow.lib
MACRO_LEFS_burwell_acq_l40 = $(BUILD)/acq_corr_l40/acq_corr.lef
GDS_DEPS_burwell_acq_l40 = $(BUILD)/acq_corr_l40/final.gds
MACRO_VIEWS_burwell_acq_l40 = $(foreach corner,slow fast typ,$(BUILD)/acq_corr_l40/acq_corr_$(corner).lib)

# The top's pins stay where the released pin order puts them
PIN_DEPS_burwell_acq := doc/pin_order.rst
PIN_DEPS_burwell_acq_l40 := $(wildcard doc/pin_order_l40.rst)

# The routed top takes a slew ECO before its final stage. Releases 1.1 and
# 1.2 took a clock mux ECO there instead.
ECO_burwell_acq := flow/burwell_acq/slew_eco.tcl

# Top database that the own checks and the hand-off views read, one of the
# products' tops, and the partition level whose views its sign-off
# configuration names
TOP ?= burwell_acq
TOPS := burwell_acq burwell_acq_l40
ifeq ($(filter $(TOP),$(TOPS)),)
$(error TOP must be one of $(TOPS), not '$(TOP)')
endif
PARTITION := $(shell python3 scripts/level_partition.py signoff/$(TOP).toml || echo FAILED)
ifeq ($(filter $(PARTITION),$(LEVELS)),)
$(error signoff/$(TOP).toml names no partition level: '$(PARTITION)')
endif
PARTITION_DIR := $(BUILD)/$(PARTITION)
TOP_SUFFIX := $(patsubst burwell_acq%,%,$(TOP))
TOP_DIR := $(BUILD)/$(TOP)
TOP_RESULTS := $(TOP_DIR)/orfs/results/ihp-sg13g2/$(TOP)/base
TOP_DEF := $(TOP_DIR)/final.def
TOP_SIGNOFF := $(BUILD)/signoff/$(TOP)
TOP_SOURCES := $(CURDIR)
TOP_DESIGN := $(CURDIR)/$(DESIGN_$(TOP))

.PHONY: all
all: place-acq_corr

include tools/flow.mk
-include tools/sim.mk
-include tools/bench_edge256.mk
-include tools/bench_resets.mk
-include tools/scan_power.mk
-include tools/search_energy.mk

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*

# Floorplan and scan targets of the placed partition
FLOORPLAN_LEFS := --lef $(STDCELL_LEF) --lef $(SRAM_LEF)

PARTITION_LEVELS := acq_corr acq_corr_l40
TOP_LEVELS := burwell_acq burwell_acq_l40

.PHONY: $(foreach level,$(LEVELS),check-floorplan-$(level))
$(foreach level,$(PARTITION_LEVELS),check-floorplan-$(level)): check-floorplan-%: $(BUILD)/%/placed.def
	$(PYTHON) scripts/check_floorplan.py --level partition --def $< \
	  --start $(call RESULTS,$*)/2_floorplan.odb.def \
	  --config flow/$*/config.mk $(FLOORPLAN_LEFS)

$(foreach level,$(TOP_LEVELS),check-floorplan-$(level)): check-floorplan-%: $(BUILD)/%/placed.def
	$(PYTHON) scripts/check_floorplan.py --level top --def $< \
	  --config flow/$*/config.mk $(FLOORPLAN_LEFS) $(foreach lef,$(MACRO_LEFS_$*),--lef $(lef))

# The same check must fail on a floorplan that breaks the targets
BAD_FLOORPLAN := tests/cases/floorplan/bad_partition

.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@! $(PYTHON) scripts/check_floorplan.py --level partition --def $(BAD_FLOORPLAN).def \
	  --start $(BAD_FLOORPLAN).def --config $(BAD_FLOORPLAN).mk $(FLOORPLAN_LEFS) > $(BUILD)/check_floorplan_bad.log
	@for item in 'utilization at start' 'routing layers' 'supply pins on TopMetal1' \
	    'u_sums_i.u_macro on the north edge' 'u_sums_q.u_macro on the south edge' \
	    'no cell in the SRAM keep-outs' 'signal pins in the south-east cluster' 'chain count' \
	    'chain limit setting' 'chain 0'; do \
	  grep -q "$$item[^:]*: FAIL" $(BUILD)/check_floorplan_bad.log || { echo "floorplan check passed $$item on the bad case"; exit 1; }; \
	done
	@echo "floorplan check: the bad case fails as it must"

# Sign-off checks before layout, the derivative's on its synthesized netlists
.PHONY: early-acq_corr early-burwell_acq early-acq_corr_l40 early-burwell_acq_l40
early-acq_corr: $(BUILD)/acq_corr/placed.def
	signoff run signoff/acq_corr.toml --early $<

early-burwell_acq: $(BUILD)/burwell_acq/synth.v
	signoff run signoff/burwell_acq.toml --early $<

early-acq_corr_l40: $(BUILD)/acq_corr_l40/synth.v
	signoff run signoff/acq_corr_l40.toml --early $< --out $(BUILD)/signoff/early_acq_corr_l40

early-burwell_acq_l40: $(BUILD)/burwell_acq_l40/synth.v
	signoff run signoff/burwell_acq_l40.toml --early $< --out $(BUILD)/signoff/early_burwell_acq_l40

# Layout of every level to GDS, then sign-off of each, the partition first,
# since the top's check of its levels reads the partition's run. This takes
# far longer than CI allows, so CI leaves it out.
.PHONY: layout signoff
layout:
	$(MAKE) place-acq_corr check-floorplan-acq_corr equiv-acq_corr
	$(MAKE) final-acq_corr abstract-acq_corr
	$(MAKE) place-burwell_acq check-floorplan-burwell_acq check-floorplan-bad
	$(MAKE) final-burwell_acq
	$(MAKE) place-acq_corr_l40 check-floorplan-acq_corr_l40 equiv-acq_corr_l40
	$(MAKE) final-acq_corr_l40 abstract-acq_corr_l40
	$(MAKE) place-burwell_acq_l40 check-floorplan-burwell_acq_l40
	$(MAKE) final-burwell_acq_l40 images

# The partition's supply feed points are where the top's TopMetal2 straps
# cross its TopMetal1 pins, written into the folder of the partition that
# the top places (build/acq_corr_l40 for TOP=burwell_acq_l40). Sign-off holds
# the committed copy equal to this one. The routed files are read without
# being prerequisites, so that this never starts a layout stage.
$(PARTITION_DIR)/power_sources.toml: FORCE scripts/partition_sources.py
	$(PYTHON) scripts/partition_sources.py --def $(TOP_DEF) --lef $(PARTITION_DIR)/$(call MODULE,$(PARTITION)).lef \
	  --macro $(call MODULE,$(PARTITION)) --copies $(words $(PARTITION_COPIES)) --out $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "partition sources: $@ changed"; fi

.PHONY: partition-sources
partition-sources: $(PARTITION_DIR)/power_sources.toml

# A top DEF without the last copy of the partition must fail against the
# copies of the top's RTL
SOURCES_BAD := $(BUILD)/checks/partition_sources$(TOP_SUFFIX)
SOURCES_BAD_COPY = $(lastword $(PARTITION_COPIES))
SOURCES_BAD_FOUND = $(words $(filter-out $(SOURCES_BAD_COPY),$(PARTITION_COPIES)))

.PHONY: partition-sources-bad
partition-sources-bad:
	@test -f $(TOP_DEF) || { echo "partition sources: $(TOP_DEF) is missing, route $(TOP) first"; exit 1; }
	@rm -rf $(SOURCES_BAD) && mkdir -p $(SOURCES_BAD)
	@sed '/^ *- $(SOURCES_BAD_COPY) $(PARTITION_CELL) /d' $(TOP_DEF) > $(SOURCES_BAD)/$(TOP).def
	@test "$$(diff $(TOP_DEF) $(SOURCES_BAD)/$(TOP).def | grep -c '^<')" -eq 1 \
	  || { echo "partition sources: $(SOURCES_BAD_COPY) is not one component line of $(TOP_DEF)"; exit 1; }
	@! $(PYTHON) scripts/partition_sources.py --def $(SOURCES_BAD)/$(TOP).def --lef $(PARTITION_DIR)/$(PARTITION_CELL).lef \
	  --macro $(PARTITION_CELL) --copies $(words $(PARTITION_COPIES)) --out $(SOURCES_BAD)/power_sources.toml \
	  > $(SOURCES_BAD)/check.log 2>&1 \
	  || { sed 's/^/bad case: /' $(SOURCES_BAD)/check.log; echo "partition sources: the bad case of $(TOP) passed"; exit 1; }
	@grep -q 'places $(SOURCES_BAD_FOUND) copies of $(PARTITION_CELL) .*, not $(words $(PARTITION_COPIES))$$' $(SOURCES_BAD)/check.log \
	  || { sed 's/^/bad case: /' $(SOURCES_BAD)/check.log; echo "partition sources: the bad case of $(TOP) failed for another reason"; exit 1; }
	@echo "partition sources: a DEF of $(TOP) without $(SOURCES_BAD_COPY) fails as it must, see $(SOURCES_BAD)/check.log"

# The project's own checks on the routed layout
OWN_CHECKS := scan-shift scan-shift-bad flat-timing flat-timing-annotation-bad clock-check mux mux-routed \
  reset-x em-check check-routed-floorplan gate-check gate-check-bad capture capture-bad hold-cells \
  check-spares check-spares-bad scan-power scan-power-bad partition-clock partition-clock-bad

OWN_LOG = $(BUILD)/own$(TOP_SUFFIX)_$(1).log

# Levels that the own checks read, the top's partition and the top, with
# their modules
OWN_LEVELS := $(PARTITION) $(TOP)
PARTITION_CELL := $(call MODULE,$(PARTITION))
TOP_CELL := $(call MODULE,$(TOP))

# Copies of the partition, by their instance names in the top's RTL. Each
# instance is read from its own line, so a generate loop would give one name
# and every check that counts the copies in the layout would fail.
PARTITION_INSTANCE := s/^[[:space:]]*$(PARTITION_CELL)[[:space:]][[:space:]]*\([A-Za-z_][A-Za-z0-9_]*\)[[:space:]]*(.*/\1/p
PARTITION_COPIES := $(shell sed -n '$(PARTITION_INSTANCE)' rtl/top/$(TOP_CELL).sv)
ifeq ($(PARTITION_COPIES),)
$(error rtl/top/$(TOP_CELL).sv has no instance of $(PARTITION_CELL))
endif

# Scan chains of the partition, from its defines (10 where they set none, as
# in the RTL), and of the top: its own 10, then each copy's
PARTITION_CHAINS := $(or $(patsubst ACQ_CHAINS=%,%,$(filter ACQ_CHAINS=%,$(DEFINES_$(PARTITION)))),10)
TOP_OWN_CHAINS := 10
TOP_CHAINS := $(shell expr $(TOP_OWN_CHAINS) + $(words $(PARTITION_COPIES)) \* $(PARTITION_CHAINS))

.PHONY: own-checks
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(call OWN_LOG,$$check) 2>&1; \
	  then passed=$$((passed + 1)); echo "own check $$check on $(TOP): PASS"; \
	  else failed=$$((failed + 1)); echo "own check $$check on $(TOP): FAIL, see $(call OWN_LOG,$$check)"; fi; \
	done; \
	echo "own checks on $(TOP): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Layout at the release's thread count, at which it repeats exactly. Each
# partition's sign-off runs to its verdict before its top's, whose levels
# check reads it, then the own checks and the hold causes on each top. The
# 32-lane partition's RTL is release 1.8's, so its synthesized netlist, DEF
# and GDS must match release 1.8's checksums.
RELEASE_THREADS := 8
SIGNOFF_CONFIGS := acq_corr burwell_acq acq_corr_l40 burwell_acq_l40

signoff:
	$(MAKE) --no-print-directory layout THREADS=$(RELEASE_THREADS)
	for top in $(TOPS); do $(MAKE) --no-print-directory partition-sources partition-sources-bad pin-order pin-order-bad TOP=$$top || exit 1; done
	@status=0; \
	$(MAKE) --no-print-directory partition-1_8 || status=1; \
	$(MAKE) --no-print-directory bench-full-count bench-full-count-l40 bench-past-end-l40 || status=1; \
	for config in $(SIGNOFF_CONFIGS); do signoff run signoff/$$config.toml || status=1; done; \
	for top in $(TOPS); do \
	  $(MAKE) --no-print-directory own-checks TOP=$$top || status=1; \
	  $(MAKE) --no-print-directory hold-causes hold-causes-bad TOP=$$top || status=1; \
	done; \
	$(MAKE) --no-print-directory release-checksums-bad || status=1; \
	exit $$status

# The 32-lane partition's synthesized netlist, routed DEF and GDS against
# release 1.8's, whose checksums were taken from that release's build. The
# top's RTL changed after release 1.8, so its files are not compared.
NETLISTS_1_8 := release/release_1_8_netlists.sha256

.PHONY: partition-1_8
partition-1_8:
	$(PYTHON) scripts/release_checksums.py --check $(NETLISTS_1_8) --entry acq_corr.synth.v \
	  --file acq_corr.synth.v=$(BUILD)/acq_corr/synth.v
	$(PYTHON) scripts/release_checksums.py --check release/release_1_8.sha256 \
	  --entry acq_corr.def --entry acq_corr.gds \
	  --file acq_corr.def=$(BUILD)/acq_corr/final.def --file acq_corr.gds=$(BUILD)/acq_corr/final.gds

# Generate the cases again with the model at both lane counts, in a scratch
# copy, and compare them with the committed ones. Each bad case changes one
# expected word in a copy of the committed cases, which the comparison must
# catch: bit 5 of a 32-lane header, and the passes run of a 40-lane full search.
CASES_BUILD := $(BUILD)/cases
CASES_COMPARE = diff -r $(1) $(CASES_BUILD)/copy/tests/cases > $(CASES_BUILD)/$(2).diff
CASES_LANES := 32 40
CASES_BAD_40 := top_l40/full_count_full/res.hex

.PHONY: cases cases-bad
cases:
	@rm -rf $(CASES_BUILD) && mkdir -p $(CASES_BUILD)/copy
	@cp -R model tests $(CASES_BUILD)/copy/
	@find $(CASES_BUILD)/copy -name __pycache__ -prune -exec rm -rf {} +
	@cd $(CASES_BUILD)/copy && for lanes in $(CASES_LANES); do \
	  echo "cases: generating at $$lanes lanes"; \
	  $(PYTHON) tests/gen_cases.py --lanes $$lanes >> ../gen_cases.log 2>&1 || { tail -20 ../gen_cases.log; exit 1; }; \
	done
	@$(call CASES_COMPARE,tests/cases,cases) || { head -20 $(CASES_BUILD)/cases.diff; echo "cases: the generator's cases differ"; exit 1; }
	@echo "cases: $$(find tests/cases -type f | wc -l) files equal the generator's (lanes $(CASES_LANES))"

cases-bad: cases
	@rm -rf $(CASES_BUILD)/bad && cp -R tests/cases $(CASES_BUILD)/bad
	@sed -i '2s/^0a0000023$$/0a0000003/' $(CASES_BUILD)/bad/top/thresh_default_full/res.hex
	@! cmp -s tests/cases/top/thresh_default_full/res.hex $(CASES_BUILD)/bad/top/thresh_default_full/res.hex \
	  || { echo "cases-bad: sed changed nothing"; exit 1; }
	@! $(call CASES_COMPARE,$(CASES_BUILD)/bad,bad) || { echo "cases-bad: the changed case passed"; exit 1; }
	@grep '^diff\|^[<>]' $(CASES_BUILD)/bad.diff
	@echo "cases-bad: the changed case is caught"
	@rm -rf $(CASES_BUILD)/bad_l40 && cp -R tests/cases $(CASES_BUILD)/bad_l40
	@sed -i '15s/^0001a0dfa$$/0001b0dfa/' $(CASES_BUILD)/bad_l40/$(CASES_BAD_40)
	@! cmp -s tests/cases/$(CASES_BAD_40) $(CASES_BUILD)/bad_l40/$(CASES_BAD_40) \
	  || { echo "cases-bad: sed changed nothing at 40 lanes"; exit 1; }
	@! $(call CASES_COMPARE,$(CASES_BUILD)/bad_l40,bad_l40) || { echo "cases-bad: the changed 40-lane case passed"; exit 1; }
	@grep '^diff\|^[<>]' $(CASES_BUILD)/bad_l40.diff
	@echo "cases-bad: the changed 40-lane case is caught"

# Continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh
-include tools/checks.mk
-include flow/checks.mk
-include flow/spares.mk
-include tools/checks_layout.mk
-include tools/views.mk
-include flow/release.mk
-include flow/decks.mk
-include scripts/link_model.mk

# Cell counts and exception endpoints of the routed levels
KIT_LIB_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TABLE_LIBS := $(KIT_LIB_SLOW) $(BUILD)/kit/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: cell-table exception-table
# The plan's estimates are those of the product's modules.
cell-table:
	$(PYTHON) scripts/cell_table.py $(TOP_RESULTS)/6_final.def --top $(TOP_CELL) \
	  --partition $(PARTITION_CELL)=$(call RESULTS,$(PARTITION))/6_final.def \
	  $(foreach lib,$(TABLE_LIBS) $(PARTITION_DIR)/$(PARTITION_CELL)_slow.lib,--liberty $(lib)) \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --plan-cells burwell_acq=12000 --plan-cells acq_corr=18000 --plan-flops acq_corr=2700 --rst

exception-table:
	env EXCEPTION_LEVEL=$(TOP_CELL) EXCEPTION_OUT=$(abspath $(BUILD))/exceptions$(TOP_SUFFIX) \
	  EXCEPTION_NETLIST=$(TOP_RESULTS)/6_final.v \
	  EXCEPTION_LIBERTY="$(TABLE_LIBS) $(PARTITION_DIR)/$(PARTITION_CELL)_slow.lib" \
	  sta -no_init -no_splash -exit scripts/exception_table.tcl
	env EXCEPTION_LEVEL=$(PARTITION_CELL) EXCEPTION_OUT=$(abspath $(BUILD))/exceptions$(TOP_SUFFIX) \
	  EXCEPTION_NETLIST=$(call RESULTS,$(PARTITION))/6_final.v EXCEPTION_LIBERTY="$(TABLE_LIBS)" \
	  sta -no_init -no_splash -exit scripts/exception_table.tcl

# Cells of each level by class and by the stage that first has them. The
# flow leaves the stages from the clock tree on as databases only, so their
# DEFs are written first, into the level's stage_defs folder. Each DEF is
# written again only when its database is newer. The databases are read as
# files, never named as prerequisites, so that this table never starts a
# layout stage.
CLASS_DIR := $(if $(TOP_SUFFIX),$(BUILD)/classes$(TOP_SUFFIX),$(BUILD))
CLASS_STAGES := 1_synth=1_synth.odb.def 2_1_floorplan=2_1_floorplan.odb.def 2_floorplan=2_floorplan.odb.def \
  3_1_place_gp_skip_io=3_1_place_gp_skip_io.odb.def 3_3_place_gp=3_3_place_gp.odb.def 3_place=3_place.odb.def
CLASS_DATABASES := 4_1_cts 5_1_grt 5_2_route 5_route
CLASS_THREADS := 4
CLASS_LIBS_$(TOP) = $(PARTITION_DIR)/$(PARTITION_CELL)_slow.lib
CLASS_LEFS_$(TOP) = $(PARTITION_DIR)/$(PARTITION_CELL).lef
CLASS_ARGS_$(TOP) = --partition $(PARTITION_CELL)=$(CLASS_DIR)/$(PARTITION)/cell_classes.json
CLASS_DEPS_$(TOP) = $(CLASS_DIR)/$(PARTITION)/cell_classes.rst

# Hold buffers at most as many as release 1.1 placed. The derivative's
# levels take the product's limits.
HOLD_LIMIT_acq_corr := 334
HOLD_LIMIT_burwell_acq := 482
HOLD_LIMIT_acq_corr_l40 := 334
HOLD_LIMIT_burwell_acq_l40 := 482

define cell_classes_rules
$(CLASS_DIR)/$(1)/cell_classes.rst: FORCE $(CLASS_DEPS_$(1))
	@mkdir -p $(CLASS_DIR)/$(1)/stage_defs
	@for stage in $(CLASS_DATABASES) $(if $(ECO_$(1)),5_4_eco); do \
	  database=$(call RESULTS,$(1))/$$$$stage.odb; def=$(CLASS_DIR)/$(1)/stage_defs/$$$$stage.def; \
	  test -f $$$$database || { echo "cell classes: $$$$database is missing"; exit 1; }; \
	  if [ ! $$$$def -nt $$$$database ]; then \
	    echo "stage DEF: $$$$def"; \
	    env STAGE_ODB=$$$$database STAGE_DEF=$$$$def.tmp \
	      $(PNR_TOOL) -no_init -no_splash -exit -threads $(CLASS_THREADS) flow/common/write_stage_def.tcl \
	      > $(CLASS_DIR)/$(1)/stage_defs/$$$$stage.log 2>&1 || { tail -20 $(CLASS_DIR)/$(1)/stage_defs/$$$$stage.log; exit 1; }; \
	    mv $$$$def.tmp $$$$def; \
	  fi; \
	done
	$(PYTHON) scripts/cell_classes.py $(call RESULTS,$(1))/6_final.def --level $(1) \
	  $(foreach stage,$(CLASS_STAGES),--stage $(subst =,=$(call RESULTS,$(1))/,$(stage))) \
	  $(foreach stage,$(CLASS_DATABASES) $(if $(ECO_$(1)),5_4_eco),--stage $(stage)=$(CLASS_DIR)/$(1)/stage_defs/$(stage).def) \
	  --start $(call RESULTS,$(1))/2_floorplan.odb.def \
	  $(foreach lib,$(TABLE_LIBS) $(CLASS_LIBS_$(1)),--liberty $(lib)) \
	  $(foreach lef,$(STDCELL_LEF) $(SRAM_LEF) $(CLASS_LEFS_$(1)),--lef $(lef)) $(CLASS_ARGS_$(1)) \
	  --max hold=$(HOLD_LIMIT_$(1)) --figures $(CLASS_DIR)/$(1)/cell_classes.json --out $$@
endef

$(foreach level,$(LEVELS),$(eval $(call cell_classes_rules,$(level))))

.PHONY: cell-classes
cell-classes: $(foreach level,$(OWN_LEVELS),$(CLASS_DIR)/$(level)/cell_classes.rst)
	for file in $^; do cat $$file; echo; done > $(CLASS_DIR)/cell_classes.rst
	@echo "cell classes: $(CLASS_DIR)/cell_classes.rst"

# The hold buffer count of each level against its limit
.PHONY: hold-cells
hold-cells: cell-classes

# Hold buffers of each routed level by the mode, corner, endpoint group and
# clock branches that need them, and the scan_clk offsets of clk_samp's
# registers at the top. Each level is read as its repair read it, the top
# with the partition's timing view at each corner. The routed files are read
# without being prerequisites, so that this never starts a layout stage.
HOLD_CAUSES_DIR := $(BUILD)/hold_causes$(TOP_SUFFIX)
HOLD_CAUSES_THREADS := 4
HOLD_CAUSES_LIBS_SLOW_$(PARTITION) := $(STDCELL_LIB_SLOW) $(SRAM_LIB_SLOW)
HOLD_CAUSES_LIBS_FAST_$(PARTITION) := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(BUILD)/kit/$(SRAM)_fast_1p32V_m55C.lib
HOLD_CAUSES_LIBS_SLOW_$(TOP) = $(HOLD_CAUSES_LIBS_SLOW_$(PARTITION)) $(PARTITION_DIR)/$(PARTITION_CELL)_slow.lib
HOLD_CAUSES_LIBS_FAST_$(TOP) = $(HOLD_CAUSES_LIBS_FAST_$(PARTITION)) $(PARTITION_DIR)/$(PARTITION_CELL)_fast.lib
HOLD_CAUSES_LEFS_$(PARTITION) := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)
HOLD_CAUSES_LEFS_$(TOP) = $(HOLD_CAUSES_LEFS_$(PARTITION)) $(PARTITION_DIR)/$(PARTITION_CELL).lef
HOLD_CAUSES_ARGS_$(TOP) := --offsets

.PHONY: hold-causes
hold-causes:
	@mkdir -p $(HOLD_CAUSES_DIR)
	@$(MAKE) --no-print-directory cell-classes > $(HOLD_CAUSES_DIR)/cell_classes.log 2>&1 || true
	@$(foreach level,$(OWN_LEVELS), \
	  env HOLD_OUT=$(HOLD_CAUSES_DIR)/$(level) HOLD_TOP=$(call MODULE,$(level)) HOLD_LEFS="$(HOLD_CAUSES_LEFS_$(level))" \
	    HOLD_LIBS_SLOW="$(HOLD_CAUSES_LIBS_SLOW_$(level))" HOLD_LIBS_FAST="$(HOLD_CAUSES_LIBS_FAST_$(level))" \
	    HOLD_NETLISTS=$(call RESULTS,$(level))/6_final.v HOLD_SPEF=$(call RESULTS,$(level))/6_final.spef \
	    HOLD_THREADS=$(HOLD_CAUSES_THREADS) $(PNR_TOOL) -no_init -no_splash -exit scripts/hold_causes.tcl || exit 1; \
	  expect=$$($(PYTHON) -c "import json; print(json.load(open('$(CLASS_DIR)/$(level)/cell_classes.json'))['reason_counts']['hold'])") || exit 1; \
	  $(PYTHON) scripts/hold_causes.py --folder $(HOLD_CAUSES_DIR)/$(level) --level $(level) $(HOLD_CAUSES_ARGS_$(level)) \
	    --expect $$expect --out $(HOLD_CAUSES_DIR)/$(level).rst > $(HOLD_CAUSES_DIR)/$(level).log || { cat $(HOLD_CAUSES_DIR)/$(level).log; exit 1; }; \
	  tail -1 $(HOLD_CAUSES_DIR)/$(level).log;) true

# The count must fail when the chains hold one buffer fewer than the cell
# classes report
.PHONY: hold-causes-bad
hold-causes-bad:
	@expect=$$($(PYTHON) -c "import json; print(json.load(open('$(CLASS_DIR)/$(TOP)/cell_classes.json'))['reason_counts']['hold'] + 1)") || exit 1; \
	if $(PYTHON) scripts/hold_causes.py --folder $(HOLD_CAUSES_DIR)/$(TOP) --level $(TOP) --expect $$expect \
	    --out $(HOLD_CAUSES_DIR)/bad.rst > $(HOLD_CAUSES_DIR)/bad.log; then \
	  echo "hold causes: passed a count one buffer off"; exit 1; \
	fi; \
	grep -q "hold causes: FAIL, .* hold buffers in the chains, $$expect in the cell classes" $(HOLD_CAUSES_DIR)/bad.log \
	  || { cat $(HOLD_CAUSES_DIR)/bad.log; echo "hold causes: the bad count failed for another reason"; exit 1; }; \
	echo "hold causes: a count one buffer off fails, as it must"

# The detector's first stage, from the SRAM wrappers' read registers and the
# dump's data registers, at placement and after the tree, at the slow corner
FIRST_STAGE_DATABASES := 3_place 4_cts

.PHONY: first-stage-layout
first-stage-layout:
	@mkdir -p $(PARTITION_DIR)/first_stage
	@for stage in $(FIRST_STAGE_DATABASES); do \
	  results=$(call RESULTS,$(PARTITION)); \
	  propagated=$$( [ $$stage = 3_place ] && echo 0 || echo 1 ); \
	  env STAGE_ODB=$$results/$$stage.odb STAGE_SDC=$$results/$$stage.sdc STAGE_PROPAGATED=$$propagated \
	    STAGE_LIBS="$(STDCELL_LIB_SLOW) $(SRAM_LIB_SLOW)" \
	    $(PNR_TOOL) -no_init -no_splash -exit -threads 4 scripts/stage_paths.tcl \
	    > $(PARTITION_DIR)/first_stage/$$stage.txt 2>&1 || { tail -5 $(PARTITION_DIR)/first_stage/$$stage.txt; exit 1; }; \
	  echo "$$stage: $$(grep '^stage paths: worst' $(PARTITION_DIR)/first_stage/$$stage.txt)"; \
	done

-include tools/measure.mk
