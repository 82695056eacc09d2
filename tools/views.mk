# Hand-off views of the routed top

# Cells of the top and its partition, which both products share, and the
# folder of each product's hand-off
VIEWS_DIR := $(BUILD)/views$(TOP_SUFFIX)
VIEWS_TOP_CELL := $(call MODULE,$(TOP))
VIEWS_PARTITION_CELL := $(call MODULE,$(PARTITION))
VIEWS_COPIES := $(words $(PARTITION_COPIES))
VIEWS_THREADS ?= 4
VIEWS_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_TOP := $(TOP_RESULTS)
VIEWS_PARTITION := $(call RESULTS,$(PARTITION))
VIEWS_MODES := full_rate reduced_power
VIEWS_SDC_MODES := full_rate reduced_power scan_shift
VIEWS_CORNERS := slow typ fast

# The derivative's settings include the product's, so the keep-out comes
# from the first of the two files that sets it
VIEWS_KEEP_OUT := $(firstword $(foreach file,$(wildcard flow/$(TOP)/config.mk) flow/$(VIEWS_TOP_CELL)/config.mk,\
  $(shell sed -n 's/^export KEEP_OUT = //p' $(file))))

# Kit views of each corner
VIEWS_LIBS_slow := $(STDCELL_LIB_SLOW) $(BUILD)/kit/$(SRAM)_slow_1p08V_125C.lib
VIEWS_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(BUILD)/kit/$(SRAM)_typ_1p20V_25C.lib
VIEWS_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(BUILD)/kit/$(SRAM)_fast_1p32V_m55C.lib

# Partition views of each mode and corner. Scan shift takes the level's own,
# which are full_rate's.
VIEWS_PARTITION_LIB = $(PARTITION_DIR)/$(VIEWS_PARTITION_CELL)_$(if $(filter scan_shift,$(1)),,$(1)_)$(2).lib

# Routed results that the views read. The views depend on a list of their
# sizes and times, never on the files themselves, so make starts no layout
# from here.
VIEWS_ROUTED := $(addprefix $(VIEWS_TOP)/6_final.,odb v spef gds) $(TOP_DEF) \
  $(addprefix $(VIEWS_PARTITION)/6_final.,v spef) $(PARTITION_DIR)/final.gds $(PARTITION_DIR)/$(VIEWS_PARTITION_CELL).lef \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_PARTITION_LIB,$(mode),$(corner)))) \
  $(foreach corner,$(VIEWS_CORNERS),$(PARTITION_DIR)/$(VIEWS_PARTITION_CELL)_$(corner).lib)

$(VIEWS_DIR)/routed.txt: FORCE
	@mkdir -p $(dir $@)
	@for file in $(VIEWS_ROUTED); do \
	  test -f $$file || { echo "views: $$file is missing, route $(PARTITION) and $(TOP) first"; exit 1; }; \
	done
	@stat -L -c '%n %s %Y' $(VIEWS_ROUTED) > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "views: routed results of $(TOP) changed"; fi

# Copy the routed results of another build folder into this one
VIEWS_FROM ?= build

.PHONY: views-import
views-import:
	@test "$(abspath $(VIEWS_FROM))" != "$(abspath $(BUILD))" || { echo "views: VIEWS_FROM is the build folder"; exit 1; }
	@for file in $(patsubst $(BUILD)/%,%,$(VIEWS_ROUTED)); do \
	  mkdir -p $(BUILD)/$$(dirname $$file) && cp -p $(VIEWS_FROM)/$$file $(BUILD)/$$file || exit 1; \
	done
	@echo "views: routed results of $(TOP) copied from $(VIEWS_FROM)"

# Merged GDS
# The flow's GDS holds every cell of the partition's GDS with its shapes
# twice. The hand-off copy keeps one copy of each cell and must match the
# flow's masks on every layer.
VIEWS_GDS_CHECK = $(PYTHON) scripts/check_views.py gds --partition-gds $(PARTITION_DIR)/final.gds \
  --top $(VIEWS_TOP_CELL) --partition $(VIEWS_PARTITION_CELL) --copies $(VIEWS_COPIES) --threads $(VIEWS_THREADS)

$(VIEWS_DIR)/$(VIEWS_TOP_CELL).gds: $(VIEWS_DIR)/routed.txt scripts/merge_gds.py scripts/check_views.py
	$(PYTHON) scripts/merge_gds.py --gds $(VIEWS_TOP)/6_final.gds --partition-gds $(PARTITION_DIR)/final.gds \
	  --top $(VIEWS_TOP_CELL) --partition $(VIEWS_PARTITION_CELL) --out $@.tmp --threads $(VIEWS_THREADS)
	$(VIEWS_GDS_CHECK) --gds $@.tmp
	mv $@.tmp $@

# Abstract
$(VIEWS_DIR)/$(VIEWS_TOP_CELL).lef: $(VIEWS_DIR)/routed.txt flow/common/views_lef.tcl scripts/check_views.py
	@test -n "$(VIEWS_KEEP_OUT)" || { echo "views: no KEEP_OUT in the settings of $(TOP)"; exit 1; }
	env VIEWS_ODB=$(VIEWS_TOP)/6_final.odb VIEWS_LEF_OUT=$@.tmp VIEWS_KEEP_OUT=$(VIEWS_KEEP_OUT) \
	  VIEWS_TOP_CELL=$(VIEWS_TOP_CELL) VIEWS_PARTITION_CELL=$(VIEWS_PARTITION_CELL) \
	  $(VIEWS_RUN) flow/common/views_lef.tcl > $(VIEWS_DIR)/lef.log 2>&1 || { tail -20 $(VIEWS_DIR)/lef.log; exit 1; }
	$(PYTHON) scripts/check_views.py lef --lef $@.tmp --def $(TOP_DEF) --top $(VIEWS_TOP_CELL) --keep-out $(VIEWS_KEEP_OUT)
	mv $@.tmp $@

# Hand-off constraints, each mode resolved on the routed top at the slow
# corner, which fixes the reference register of every port budget
define views_sdc_rule
$(VIEWS_DIR)/sdc/$(VIEWS_TOP_CELL)_$(1).sdc: $(VIEWS_DIR)/routed.txt flow/common/views_sdc.tcl $(TOP_DIR)/constraints.sha256 $(SRAM_LIBS)
	@mkdir -p $$(dir $$@)
	env VIEWS_ODB=$(VIEWS_TOP)/6_final.odb VIEWS_SPEF=$(VIEWS_TOP)/6_final.spef \
	  VIEWS_LIBS="$(VIEWS_LIBS_slow) $(call VIEWS_PARTITION_LIB,$(1),slow)" \
	  VIEWS_MODE_SDC=constraints/$(VIEWS_TOP_CELL)_$(1).sdc VIEWS_SDC_OUT=$$@.tmp \
	  $(VIEWS_RUN) flow/common/views_sdc.tcl > $(VIEWS_DIR)/sdc/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc/$(1).log; exit 1; }
	mv $$@.tmp $$@

# Timing views of the mode drop the driving cells
$(VIEWS_DIR)/work/$(VIEWS_TOP_CELL)_$(1)_undriven.sdc: $(VIEWS_DIR)/sdc/$(VIEWS_TOP_CELL)_$(1).sdc
	@mkdir -p $$(dir $$@)
	sed '/^set_driving_cell/d' $$< > $$@
endef

# Timing view of one mode at one corner, alone in its session
define views_lib_rule
$(VIEWS_DIR)/lib/$(VIEWS_TOP_CELL)_$(1)_$(2).lib: $(VIEWS_DIR)/work/$(VIEWS_TOP_CELL)_$(1)_undriven.sdc flow/common/views_timing.tcl
	@mkdir -p $$(dir $$@)
	env VIEWS_ODB=$(VIEWS_TOP)/6_final.odb VIEWS_SPEF=$(VIEWS_TOP)/6_final.spef \
	  VIEWS_LIBS="$(VIEWS_LIBS_$(2)) $(call VIEWS_PARTITION_LIB,$(1),$(2))" \
	  VIEWS_SDC=$$< VIEWS_LIB_OUT=$$@.tmp \
	  $(VIEWS_RUN) flow/common/views_timing.tcl > $(VIEWS_DIR)/lib/$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/lib/$(1)_$(2).log; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach mode,$(VIEWS_SDC_MODES),$(eval $(call views_sdc_rule,$(mode))))
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_lib_rule,$(mode),$(corner)))))

# Netlists and parasitics
VIEWS_NETLIST_$(VIEWS_TOP_CELL) := $(VIEWS_TOP)/6_final.v
VIEWS_NETLIST_$(VIEWS_PARTITION_CELL) := $(VIEWS_PARTITION)/6_final.v

# The kit has one set of extraction rules (rcx_patterns.rules) for every
# corner, so the SPEF of each corner is the flow's one extraction under the
# corner's name.
$(VIEWS_DIR)/netlist/%.v: $(VIEWS_DIR)/routed.txt
	@mkdir -p $(dir $@)
	cp $(VIEWS_NETLIST_$*) $@

$(VIEWS_DIR)/spef/$(VIEWS_TOP_CELL)_%.spef $(VIEWS_DIR)/spef/$(VIEWS_PARTITION_CELL)_%.spef: $(VIEWS_DIR)/routed.txt
	@mkdir -p $(dir $@)
	cp $(VIEWS_TOP)/6_final.spef $(VIEWS_DIR)/spef/$(VIEWS_TOP_CELL)_$*.spef
	cp $(VIEWS_PARTITION)/6_final.spef $(VIEWS_DIR)/spef/$(VIEWS_PARTITION_CELL)_$*.spef

VIEWS_LIBS_OUT := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/$(VIEWS_TOP_CELL)_$(mode)_$(corner).lib))
VIEWS_SDC_OUT := $(foreach mode,$(VIEWS_SDC_MODES),$(VIEWS_DIR)/sdc/$(VIEWS_TOP_CELL)_$(mode).sdc)

.PHONY: views
views: $(VIEWS_DIR)/$(VIEWS_TOP_CELL).gds $(VIEWS_DIR)/$(VIEWS_TOP_CELL).lef $(VIEWS_LIBS_OUT) $(VIEWS_SDC_OUT) \
  $(VIEWS_DIR)/netlist/$(VIEWS_TOP_CELL).v $(VIEWS_DIR)/netlist/$(VIEWS_PARTITION_CELL).v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/$(VIEWS_TOP_CELL)_$(corner).spef $(VIEWS_DIR)/spef/$(VIEWS_PARTITION_CELL)_$(corner).spef) \
  $(VIEWS_DIR)/pin_order.rst
	@echo "views: hand-off of $(TOP) with $(PARTITION) in $(VIEWS_DIR)"

# Pin order, which the product's and the derivative's tables name apart
PIN_TITLE_burwell_acq := Burwell-ACQ pin order
PIN_TITLE_burwell_acq_l40 := Burwell-ACQ 40-lane pin order

$(VIEWS_DIR)/pin_order.rst: $(VIEWS_DIR)/routed.txt scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py --def $(TOP_DEF) --source "the routed top's final.def" \
	  --title "$(PIN_TITLE_$(TOP))" --partition $(VIEWS_PARTITION_CELL) --copies $(VIEWS_COPIES) --out $@

.PHONY: pin-order pin-order-bad
pin-order: $(VIEWS_DIR)/pin_order.rst

# A top DEF without the last copy of the partition must fail the table's
# count of copies
PIN_BAD := $(VIEWS_DIR)/bad/pin_order
PIN_BAD_COPY = $(lastword $(PARTITION_COPIES))
PIN_BAD_FOUND = $(words $(filter-out $(PIN_BAD_COPY),$(PARTITION_COPIES)))

pin-order-bad: $(VIEWS_DIR)/routed.txt
	@rm -rf $(PIN_BAD) && mkdir -p $(PIN_BAD)
	@sed '/^ *- $(PIN_BAD_COPY) $(VIEWS_PARTITION_CELL) /d' $(TOP_DEF) > $(PIN_BAD)/$(TOP).def
	@test "$$(diff $(TOP_DEF) $(PIN_BAD)/$(TOP).def | grep -c '^<')" -eq 1 \
	  || { echo "pin table: $(PIN_BAD_COPY) is not one component line of $(TOP_DEF)"; exit 1; }
	@! $(PYTHON) scripts/pin_table.py --def $(PIN_BAD)/$(TOP).def --title "$(PIN_TITLE_$(TOP))" \
	  --partition $(VIEWS_PARTITION_CELL) --copies $(VIEWS_COPIES) --out $(PIN_BAD)/pin_order.rst > $(PIN_BAD)/check.log 2>&1 \
	  || { $(call VIEWS_BAD_SHOW,pin_order/check.log); echo "pin table: the bad case of $(TOP) passed"; exit 1; }
	@grep -q '^pin table: FAIL .* places $(PIN_BAD_FOUND) copies of $(VIEWS_PARTITION_CELL) .*, not $(VIEWS_COPIES)$$' $(PIN_BAD)/check.log \
	  || { $(call VIEWS_BAD_SHOW,pin_order/check.log); echo "pin table: the bad case of $(TOP) failed for another reason"; exit 1; }
	@echo "pin table: a DEF of $(TOP) without $(PIN_BAD_COPY) fails as it must, see $(PIN_BAD)/check.log"

# Check of the timing views against the routed block
# Every view is timed with its mode's hand-off SDC and compared port by port
# with the routed top's netlist and SPEF at the same corner. A view gives each
# port one arc against a lumped pin load and derates the arc as a whole, which
# left good views up to 0.056 ns off the block, while a view that took another
# corner's figures was off by 0.4 ns or more. The tolerance lies between them
# and below the 0.1 ns hold margin that the top was repaired with.
VIEWS_CHECK_TOLERANCE ?= 0.075
VIEWS_CHECK_ENV = env CHECK_NETLIST=$(VIEWS_TOP)/6_final.v CHECK_SPEF=$(VIEWS_TOP)/6_final.spef \
  CHECK_TOP=$(VIEWS_TOP_CELL) CHECK_PARTITION=$(VIEWS_PARTITION_CELL) CHECK_COPIES=$(VIEWS_COPIES) \
  CHECK_PARTITION_DIR=$(PARTITION_DIR) CHECK_SDC_DIR=$(VIEWS_DIR)/sdc CHECK_TOLERANCE=$(VIEWS_CHECK_TOLERANCE) \
  CHECK_LIBS_SLOW="$(VIEWS_LIBS_slow)" CHECK_LIBS_TYP="$(VIEWS_LIBS_typ)" CHECK_LIBS_FAST="$(VIEWS_LIBS_fast)" \
  CHECK_THREADS=$(VIEWS_THREADS)
VIEWS_CHECK_RUN = sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/check_views.tcl
VIEWS_GOOD := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  {$(mode)_$(corner) $(VIEWS_DIR)/lib/$(VIEWS_TOP_CELL)_$(mode)_$(corner).lib $(mode) $(corner) $(VIEWS_DIR)/sdc/$(VIEWS_TOP_CELL)_$(mode).sdc}))

.PHONY: check-views check-views-bad
check-views: $(VIEWS_LIBS_OUT) $(VIEWS_SDC_OUT)
	$(VIEWS_CHECK_ENV) CHECK_OUT=$(VIEWS_DIR)/check CHECK_VIEWS='$(VIEWS_GOOD)' $(VIEWS_CHECK_RUN)

# Bad views
# A fast view written with the slow corner loaded beside it takes the slow
# corner's shortest periods, and a reduced_power view checked as full_rate's
# times the core's ports against clk_safe. Both must fail.
VIEWS_BAD_DIR := $(VIEWS_DIR)/bad
VIEWS_BAD_SHOW = sed 's/^/bad case: /' $(VIEWS_BAD_DIR)/$(1)
VIEWS_BAD := {two_corners_fast $(VIEWS_BAD_DIR)/$(VIEWS_TOP_CELL)_full_rate_fast.lib full_rate fast $(VIEWS_DIR)/sdc/$(VIEWS_TOP_CELL)_full_rate.sdc} \
  {other_mode_slow $(VIEWS_DIR)/lib/$(VIEWS_TOP_CELL)_reduced_power_slow.lib full_rate slow $(VIEWS_DIR)/sdc/$(VIEWS_TOP_CELL)_full_rate.sdc}

$(VIEWS_BAD_DIR)/$(VIEWS_TOP_CELL)_full_rate_fast.lib: $(VIEWS_DIR)/work/$(VIEWS_TOP_CELL)_full_rate_undriven.sdc flow/common/views_bad_timing.tcl
	@mkdir -p $(dir $@)
	env VIEWS_ODB=$(VIEWS_TOP)/6_final.odb VIEWS_SPEF=$(VIEWS_TOP)/6_final.spef \
	  VIEWS_LIBS_SLOW="$(VIEWS_LIBS_slow) $(call VIEWS_PARTITION_LIB,full_rate,slow)" \
	  VIEWS_LIBS_FAST="$(VIEWS_LIBS_fast) $(call VIEWS_PARTITION_LIB,full_rate,fast)" \
	  VIEWS_SDC=$< VIEWS_LIB_OUT=$@.tmp \
	  $(VIEWS_RUN) flow/common/views_bad_timing.tcl > $(VIEWS_BAD_DIR)/two_corners.log 2>&1 || { tail -20 $(VIEWS_BAD_DIR)/two_corners.log; exit 1; }
	mv $@.tmp $@

# A GDS whose partition lost its cells and an abstract whose supply pins
# moved to Metal5 must fail too
$(VIEWS_BAD_DIR)/$(VIEWS_TOP_CELL).gds: $(VIEWS_DIR)/$(VIEWS_TOP_CELL).gds
	@mkdir -p $(dir $@)
	$(PYTHON) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell(sys.argv[3]).clear_insts(); layout.write(sys.argv[2])" $< $@ $(VIEWS_PARTITION_CELL)

$(VIEWS_BAD_DIR)/$(VIEWS_TOP_CELL).lef: $(VIEWS_DIR)/$(VIEWS_TOP_CELL).lef
	@mkdir -p $(dir $@)
	sed 's/LAYER TopMetal2 ;/LAYER Metal5 ;/' $< > $@

check-views-bad: $(VIEWS_BAD_DIR)/$(VIEWS_TOP_CELL)_full_rate_fast.lib $(VIEWS_LIBS_OUT) $(VIEWS_SDC_OUT) \
  $(VIEWS_BAD_DIR)/$(VIEWS_TOP_CELL).gds $(VIEWS_BAD_DIR)/$(VIEWS_TOP_CELL).lef
	@! $(VIEWS_GDS_CHECK) --gds $(VIEWS_BAD_DIR)/$(VIEWS_TOP_CELL).gds > $(VIEWS_BAD_DIR)/gds.log 2>&1 \
	  || { $(call VIEWS_BAD_SHOW,gds.log); echo "views check passed the emptied partition of $(TOP)"; exit 1; }
	@grep -q "partition layout merged: FAIL" $(VIEWS_BAD_DIR)/gds.log \
	  || { $(call VIEWS_BAD_SHOW,gds.log); echo "views check passed the emptied partition of $(TOP)"; exit 1; }
	@! $(PYTHON) scripts/check_views.py lef --lef $(VIEWS_BAD_DIR)/$(VIEWS_TOP_CELL).lef --def $(TOP_DEF) --top $(VIEWS_TOP_CELL) \
	  --keep-out $(VIEWS_KEEP_OUT) > $(VIEWS_BAD_DIR)/lef.log 2>&1 \
	  || { $(call VIEWS_BAD_SHOW,lef.log); echo "views check passed the Metal5 supply pins of $(TOP)"; exit 1; }
	@grep -q "supply pins on TopMetal2: FAIL" $(VIEWS_BAD_DIR)/lef.log \
	  || { $(call VIEWS_BAD_SHOW,lef.log); echo "views check passed the Metal5 supply pins of $(TOP)"; exit 1; }
	@$(VIEWS_CHECK_ENV) CHECK_OUT=$(VIEWS_BAD_DIR)/check CHECK_VIEWS='$(VIEWS_BAD)' $(VIEWS_CHECK_RUN) \
	  > $(VIEWS_BAD_DIR)/check.log 2>&1; status=$$?; \
	  test $$status -ne 0 || { $(call VIEWS_BAD_SHOW,check.log); echo "views check passed the bad views of $(TOP)"; exit 1; }; \
	  for name in two_corners_fast other_mode_slow; do \
	    grep -q "^  $$name *FAIL" $(VIEWS_BAD_DIR)/check.log \
	      || { $(call VIEWS_BAD_SHOW,check.log); echo "views check passed $$name of $(TOP)"; exit 1; }; \
	  done
	@echo "views check: the bad views of $(TOP) fail as they must, see gds.log, lef.log and check.log in $(VIEWS_BAD_DIR)"

# A GDS that defines a cell twice must fail its record check
$(VIEWS_BAD_DIR)/$(VIEWS_TOP_CELL)_twice.gds: $(VIEWS_DIR)/$(VIEWS_TOP_CELL).gds tests/views/repeat_structure.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/views/repeat_structure.py $< $@ --structure sg13g2_tielo

.PHONY: check-views-gds-bad
check-views-gds-bad: $(VIEWS_BAD_DIR)/$(VIEWS_TOP_CELL)_twice.gds
	@! $(VIEWS_GDS_CHECK) --gds $< > $(VIEWS_BAD_DIR)/gds_twice.log 2>&1 \
	  || { $(call VIEWS_BAD_SHOW,gds_twice.log); echo "views check passed the cell defined twice in $(TOP)"; exit 1; }
	@grep -q "structure names defined once: FAIL" $(VIEWS_BAD_DIR)/gds_twice.log \
	  || { $(call VIEWS_BAD_SHOW,gds_twice.log); echo "views check passed the cell defined twice in $(TOP)"; exit 1; }
	@echo "views check: the GDS of $(TOP) with a cell defined twice fails as it must, see $(VIEWS_BAD_DIR)/gds_twice.log"
