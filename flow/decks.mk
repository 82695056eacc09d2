# Kit rule decks on the routed top

DECK_THREADS ?= 4
TOP_GDS := $(TOP_DIR)/final.gds
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_RULE_DECKS := $(KIT_DRC)/rule_decks
KIT_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# These targets read the routed GDS without naming it as a prerequisite, so
# that none of them ever starts a layout stage.
TOP_GDS_CHECK = test -f $(TOP_GDS) || { echo "$(1): $(TOP_GDS) is missing, route $(TOP) first"; exit 1; }

.PHONY: antenna-strict antenna-strict-bad density density-table density-bad

# The kit's antenna deck counts a diode on a net even where only a higher
# metal joins it, so a long lower wire on such a net passes. The strict copy
# sets a layer's ratio to zero only where the diode is joined at that layer or
# below, and checks every net against the limits without a diode. Each of the
# four edits must change exactly one line, so that a kit update which moves
# one of them fails here instead of leaving the deck lenient.
ANTENNA_BUILD := $(BUILD)/antenna$(TOP_SUFFIX)
ANTENNA_LAST_STEP := Executing rule Ant.i
ANTENNA_EDITS := 4

define antenna_strict_deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(KIT_RULE_DECKS)'|" $(1) > $(2) && \
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$(KIT_RULE_DECKS)'"; do \
  found=$$(grep -cF "$$edit" $(2)); \
  test $$found -eq 1 || { echo "antenna: $(2) has $$found lines with $$edit, not 1: FAIL"; exit 1; }; \
done && \
changed=$$(diff $(1) $(2) | grep -c '^>'); \
test $$changed -eq $(ANTENNA_EDITS) || { echo "antenna: the edits changed $$changed lines of $(1), not $(ANTENNA_EDITS): FAIL"; exit 1; }
endef

# Run the strict deck on a GDS, its top cell and a folder
define antenna_run
{ klayout -b -r $(3)/strict.drc -rd input=$(1) -rd topcell=$(2) -rd report=$(abspath $(3))/antenna.lyrdb \
  -rd threads=$(DECK_THREADS) 2>&1; echo $$? > $(3)/klayout.status; } | tee $(3)/antenna.log; \
status=$$(cat $(3)/klayout.status); \
test "$$status" = 0 || { echo "antenna: klayout stopped with status $$status, see $(3)/antenna.log: FAIL"; exit 1; }
endef

ANTENNA_COUNT = $(PYTHON) scripts/antenna_count.py --report $(1)/antenna.lyrdb --log $(1)/antenna.log --last-step '$(ANTENNA_LAST_STEP)'

# A full top takes about 17 minutes at 4 threads
antenna-strict:
	@$(call TOP_GDS_CHECK,antenna)
	@mkdir -p $(ANTENNA_BUILD)
	@rm -f $(addprefix $(ANTENNA_BUILD)/,strict.drc antenna.lyrdb antenna.log klayout.status)
	@$(call antenna_strict_deck,$(KIT_RULE_DECKS)/antenna.drc,$(ANTENNA_BUILD)/strict.drc)
	@echo "antenna: strict deck on $(TOP_GDS), top cell $(TOP_CELL), $(DECK_THREADS) threads"
	@$(call antenna_run,$(abspath $(TOP_GDS)),$(TOP_CELL),$(ANTENNA_BUILD))
	@$(call ANTENNA_COUNT,$(ANTENNA_BUILD))

# An inverter whose input pin takes a 1,000 x 0.2 um Metal2 wire, about 830
# times its gate area, must fail on Ant.b_Metal2. The same report with a cut
# log, a missing report and a kit deck whose diode line changed fail too.
ANTENNA_BAD := $(ANTENNA_BUILD)/bad
ANTENNA_BAD_SHOW = sed 's/^/bad case: /' $(ANTENNA_BAD)/$(1)

antenna-strict-bad:
	@rm -rf $(ANTENNA_BAD) && mkdir -p $(addprefix $(ANTENNA_BAD)/,cut_log no_report kit_update)
	@$(call antenna_strict_deck,$(KIT_RULE_DECKS)/antenna.drc,$(ANTENNA_BAD)/strict.drc)
	@$(PYTHON) scripts/antenna_bad_gds.py --library $(KIT_CELL_GDS) --cell sg13g2_inv_1 --pin A \
	  --length 1000 --width 0.2 --top antenna_bad --out $(ANTENNA_BAD)/antenna_bad.gds
	@echo "antenna bad case: strict deck on $(ANTENNA_BAD)/antenna_bad.gds, $(DECK_THREADS) threads"
	@( $(call antenna_run,$(abspath $(ANTENNA_BAD))/antenna_bad.gds,antenna_bad,$(ANTENNA_BAD)) ) > $(ANTENNA_BAD)/run.log \
	  || { cat $(ANTENNA_BAD)/run.log; exit 1; }
	@passed=0; failed=0; \
	if ! $(call ANTENNA_COUNT,$(ANTENNA_BAD)) > $(ANTENNA_BAD)/check.log && grep -Eq '^  Ant\.b_Metal2 +[1-9]' $(ANTENNA_BAD)/check.log; then \
	  passed=$$((passed + 1)); grep -E '^  Ant\.\S+ +[1-9]' $(ANTENNA_BAD)/check.log; \
	  echo "antenna bad case wire: $$(tail -1 $(ANTENNA_BAD)/check.log)"; \
	else \
	  failed=$$((failed + 1)); $(call ANTENNA_BAD_SHOW,check.log); echo "antenna bad case wire: no Ant.b_Metal2 marker"; \
	fi; \
	sed '$$d' $(ANTENNA_BAD)/antenna.log > $(ANTENNA_BAD)/cut_log/antenna.log; \
	cp $(ANTENNA_BAD)/antenna.lyrdb $(ANTENNA_BAD)/cut_log/; \
	if ! $(call ANTENNA_COUNT,$(ANTENNA_BAD)/cut_log) > $(ANTENNA_BAD)/cut_log.log && grep -q 'does not end normally' $(ANTENNA_BAD)/cut_log.log; then \
	  passed=$$((passed + 1)); echo "antenna bad case cut log: $$(cat $(ANTENNA_BAD)/cut_log.log)"; \
	else \
	  failed=$$((failed + 1)); $(call ANTENNA_BAD_SHOW,cut_log.log); echo "antenna bad case cut log: passed"; \
	fi; \
	cp $(ANTENNA_BAD)/antenna.log $(ANTENNA_BAD)/no_report/; \
	if ! $(call ANTENNA_COUNT,$(ANTENNA_BAD)/no_report) > $(ANTENNA_BAD)/no_report.log && grep -q 'is missing' $(ANTENNA_BAD)/no_report.log; then \
	  passed=$$((passed + 1)); echo "antenna bad case no report: $$(cat $(ANTENNA_BAD)/no_report.log)"; \
	else \
	  failed=$$((failed + 1)); $(call ANTENNA_BAD_SHOW,no_report.log); echo "antenna bad case no report: passed"; \
	fi; \
	sed 's/area(d) > 0.16 ? 1 : 0/area(d) >= 0.16 ? 1 : 0/' $(KIT_RULE_DECKS)/antenna.drc > $(ANTENNA_BAD)/kit_update/antenna.drc; \
	if ! ( $(call antenna_strict_deck,$(ANTENNA_BAD)/kit_update/antenna.drc,$(ANTENNA_BAD)/kit_update/strict.drc) ) \
	    > $(ANTENNA_BAD)/kit_update.log 2>&1 && grep -q ': FAIL$$' $(ANTENNA_BAD)/kit_update.log; then \
	  passed=$$((passed + 1)); echo "antenna bad case kit update: $$(cat $(ANTENNA_BAD)/kit_update.log)"; \
	else \
	  failed=$$((failed + 1)); $(call ANTENNA_BAD_SHOW,kit_update.log); echo "antenna bad case kit update: passed"; \
	fi; \
	echo "antenna bad cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The kit's density rules through its own runner, which takes about 28
# minutes at 4 threads on a top. The runner exits non-zero whenever a rule
# fails, and the block is delivered without metal fill, so its status is
# ignored and the table step judges the run from its logs and report.
DENSITY_BUILD := $(BUILD)/density$(TOP_SUFFIX)
DENSITY_RUN := $(DENSITY_BUILD)/run
DENSITY_DIR ?= $(DENSITY_RUN)
DENSITY_TABLE ?= $(DENSITY_BUILD)/density.rst
DENSITY_SCRIPT = $(PYTHON) scripts/density_table.py --run-dir $(1) --top $(TOP) --out $(2)

density:
	@$(call TOP_GDS_CHECK,density)
	@rm -rf $(DENSITY_RUN) && mkdir -p $(DENSITY_RUN)
	@echo "density: kit runner on $(TOP_GDS), top cell $(TOP_CELL), $(DECK_THREADS) threads, log $(DENSITY_BUILD)/runner.log"
	@cd $(KIT_DRC) && $(PYTHON) run_drc.py --path=$(abspath $(TOP_GDS)) --topcell=$(TOP_CELL) --density_only \
	  --density_thr=$(DECK_THREADS) --run_dir=$(abspath $(DENSITY_RUN)) > $(abspath $(DENSITY_BUILD))/runner.log 2>&1 || true
	@$(call DENSITY_SCRIPT,$(DENSITY_RUN),$(DENSITY_TABLE)) \
	  || { tail -3 $(DENSITY_BUILD)/runner.log | cut -c1-300; echo "density: see $(DENSITY_BUILD)/runner.log"; exit 1; }

# Table from a finished run folder, DENSITY_DIR=<folder> for one made elsewhere
density-table:
	@mkdir -p $(dir $(DENSITY_TABLE))
	@$(call DENSITY_SCRIPT,$(DENSITY_DIR),$(DENSITY_TABLE))

# A copy of a run whose report lost the figures of one rule's markers must
# fail on that rule
DENSITY_BAD := $(DENSITY_BUILD)/bad
DENSITY_BAD_RULE ?= M2.j

density-bad:
	@test -d $(DENSITY_DIR) || { echo "density: no run folder $(DENSITY_DIR), run make density or set DENSITY_DIR"; exit 1; }
	@rm -rf $(DENSITY_BAD) && mkdir -p $(DENSITY_BAD)/run
	@cp $(DENSITY_DIR)/*.lyrdb $(DENSITY_DIR)/*.log $(DENSITY_BAD)/run/
	@for report in $(DENSITY_BAD)/run/*.lyrdb; do \
	  awk -v rule="<category>'$(DENSITY_BAD_RULE)'</category>" \
	    '/<item>/ { hit = 0 } index($$0, rule) { hit = 1 } !(hit && /<value>text: /) { print }' \
	    $(DENSITY_DIR)/$$(basename $$report) > $$report; \
	  removed=$$(diff $(DENSITY_DIR)/$$(basename $$report) $$report | grep -c '^<'); \
	  test $$removed -gt 0 || { echo "density: $$report has no figures of $(DENSITY_BAD_RULE) to remove, set DENSITY_BAD_RULE"; exit 1; }; \
	  echo "density bad case: $$removed figure lines of $(DENSITY_BAD_RULE) removed from $$report"; \
	done
	@! $(call DENSITY_SCRIPT,$(DENSITY_BAD)/run,$(DENSITY_BAD)/density.rst) > $(DENSITY_BAD)/check.log 2>&1 \
	  || { sed 's/^/bad case: /' $(DENSITY_BAD)/check.log; echo "density: the bad case passed"; exit 1; }
	@grep -q '^density: FAIL, $(subst .,\.,$(DENSITY_BAD_RULE)): ' $(DENSITY_BAD)/check.log \
	  || { sed 's/^/bad case: /' $(DENSITY_BAD)/check.log; echo "density: the bad case failed for another reason"; exit 1; }
	@test ! -e $(DENSITY_BAD)/density.rst || { echo "density: the bad case wrote a table"; exit 1; }
	@echo "density bad case: $$(grep '^density: FAIL' $(DENSITY_BAD)/check.log)"
	@echo "density: the bad case fails as it must, see $(DENSITY_BAD)/check.log"
