# Default thresholds ECO, the patched copy of the sources

PYTHON ?= python3
ECO_DIR := $(BUILD)/burwell_acq_eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCHES := eco/default_thresh/rtl.patch eco/default_thresh/model.patch eco/default_thresh/tests.patch

# The flag adds no RTL file, and its cases take a bench run of their own
ECO_NEW_RTL :=
ECO_NEW_RUNS := +test=default_thresh

# Folder whose released files the patches apply to
ECO_RELEASE := .

# Copy the sources afresh and apply every patch. patch refuses fuzz here, and
# an offset fails as well, because the released files must match the
# patches line for line. The copy is built beside the old one and moved
# into place only when every patch applies.
.PHONY: eco-src
eco-src:
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new/tests/cases
	@cp -R $(ECO_RELEASE)/rtl $(ECO_RELEASE)/model $(ECO_RELEASE)/tb $(ECO_SRC).new/
	@cp $(ECO_RELEASE)/tests/gen_cases.py $(ECO_SRC).new/tests/
	@cp -R $(ECO_RELEASE)/tests/cases/top $(ECO_SRC).new/tests/cases/
	@find $(ECO_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SRC).new < $$patch > $(ECO_SRC).new/patch.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|reject|hunk.*FAILED' $(ECO_SRC).new/patch.log; then \
	    sed 's/^/  /' $(ECO_SRC).new/patch.log; \
	    echo "eco-src: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	  echo "eco-src: applied $$patch, $$(grep -c '^patching file' $(ECO_SRC).new/patch.log) files"; \
	done
	@rm -f $(ECO_SRC).new/patch.log
	@rm -rf $(ECO_SRC)
	@mv $(ECO_SRC).new $(ECO_SRC)
	@$(PYTHON) scripts/eco_design.py --design design.json --src $(ECO_SRC) \
	  $(addprefix --add ,$(ECO_NEW_RTL)) $(addprefix --run ,$(ECO_NEW_RUNS)) --out $(ECO_DESIGN)

# The patches must not apply to a release that has changed. The bad copy
# has one blank line more above word 0 of the decision unit, which moves
# that hunk by one line.
ECO_BAD_RELEASE := $(ECO_DIR)/bad_release

.PHONY: eco-src-bad
eco-src-bad:
	@rm -rf $(ECO_BAD_RELEASE) && mkdir -p $(ECO_BAD_RELEASE)/tests/cases
	@cp -R rtl model tb $(ECO_BAD_RELEASE)/
	@cp tests/gen_cases.py $(ECO_BAD_RELEASE)/tests/
	@cp -R tests/cases/top $(ECO_BAD_RELEASE)/tests/cases/
	@sed -i 's/^\( *\)\/\/ Compose the words of a packet/\n&/' $(ECO_BAD_RELEASE)/rtl/top/acq_decision.sv
	@if $(MAKE) --no-print-directory -f eco/eco.mk eco-src BUILD=$(BUILD) ECO_RELEASE=$(ECO_BAD_RELEASE) \
	    ECO_SRC=$(ECO_DIR)/bad_src ECO_DESIGN=$(ECO_DIR)/bad_design.json > $(ECO_DIR)/eco_src_bad.log 2>&1; then \
	  echo "eco-src applied the patches to a changed release"; echo "0 passed, 1 failed"; exit 1; \
	fi
	@grep 'does not apply cleanly' $(ECO_DIR)/eco_src_bad.log
	@echo "eco-src stops on the changed release, as it must"; echo "1 passed, 0 failed"

# The model's own checks of the flag
ECO_MODEL_TEST := tests/default_thresh/test_default_thresh.py

.PHONY: eco-model
eco-model: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_MODEL_TEST)

# The same checks must fail on a model whose THRESH packet leaves the flag
# set, and on one whose sys_rst_n sets it again
ECO_MODEL_BAD_keep := /self.thresholds_applied = True/d
ECO_MODEL_BAD_port := /def port_reset/,/open_words/s/^\(        self.open_words = \[\]\)$$/\1\n        self.thresholds_applied = False/

.PHONY: eco-model-bad
eco-model-bad: eco-src
	@passed=0; failed=0; \
	for bad in keep port; do \
	  copy=$(ECO_DIR)/model_bad_$$bad; rm -rf $$copy; cp -R $(ECO_SRC) $$copy; \
	  case $$bad in keep) expression='$(ECO_MODEL_BAD_keep)';; *) expression='$(ECO_MODEL_BAD_port)';; esac; \
	  sed -i "$$expression" $$copy/model/engine.py; \
	  echo "bad model $$bad:"; diff $(ECO_SRC)/model/engine.py $$copy/model/engine.py | grep '^[<>]'; \
	  if (cd $$copy && $(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_MODEL_TEST)) > $$copy.log 2>&1; then \
	    echo "  the model test passed, see $$copy.log"; failed=$$((failed + 1)); \
	  elif grep -qE '^[0-9]+ failed, [0-9]+ passed' $$copy.log; then \
	    echo "  caught: $$(tail -n 1 $$copy.log)"; passed=$$((passed + 1)); \
	  else \
	    echo "  the test did not run to its end, see $$copy.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "bad models: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Generate the cases again with the patched model, in a scratch copy. The top
# cases must equal those that the patches hold, and the partition,
# 256-hypothesis and ratio cases must equal the release's, since the flag
# changes no existing word.
ECO_CASES := $(ECO_DIR)/cases

# Compare the cases of two copies, the first holding the top cases to match
define eco_compare_cases
failed=0; \
for part in top corr edge256 ratio; do \
  if [ $$part = top ]; then reference=$(1)/tests/cases/top; else reference=tests/cases/$$part; fi; \
  if diff -r $$reference $(2)/tests/cases/$$part > $(ECO_DIR)/cases_$$part.diff; then \
    echo "eco-cases: $$(ls $$reference | wc -l) $$part cases equal the generator's"; \
  else \
    head -20 $(ECO_DIR)/cases_$$part.diff; echo "eco-cases: the $$part cases differ from the generator's"; \
    failed=1; \
  fi; \
done; \
[ $$failed -eq 0 ]
endef

.PHONY: eco-cases
eco-cases: eco-src
	@rm -rf $(ECO_CASES)
	@cp -R $(ECO_SRC) $(ECO_CASES)
	@cd $(ECO_CASES) && $(PYTHON) tests/gen_cases.py > gen_cases.log 2>&1 \
	  || { tail -20 $(ECO_CASES)/gen_cases.log; echo "0 passed, 1 failed"; exit 1; }
	@if $(call eco_compare_cases,$(ECO_SRC),$(ECO_CASES)); then echo "1 passed, 0 failed"; \
	else echo "0 passed, 1 failed"; exit 1; fi

# The comparison must see one changed word in a copy of the patched cases
ECO_CASES_BAD := $(ECO_DIR)/cases_bad

.PHONY: eco-cases-bad
eco-cases-bad: eco-cases
	@rm -rf $(ECO_CASES_BAD) && cp -R $(ECO_SRC) $(ECO_CASES_BAD)
	@sed -i '2s/^0a0000023$$/0a0000003/' $(ECO_CASES_BAD)/tests/cases/top/thresh_default_full/res.hex
	@if cmp -s $(ECO_SRC)/tests/cases/top/thresh_default_full/res.hex \
	    $(ECO_CASES_BAD)/tests/cases/top/thresh_default_full/res.hex; then \
	  echo "eco-cases-bad: sed changed nothing"; echo "0 passed, 1 failed"; exit 1; \
	fi
	@if ( $(call eco_compare_cases,$(ECO_CASES_BAD),$(ECO_CASES)) ) > $(ECO_DIR)/cases_bad.log 2>&1; then \
	  cat $(ECO_DIR)/cases_bad.log; echo "eco-cases-bad: the changed case passed"; echo "0 passed, 1 failed"; exit 1; \
	fi
	@grep 'differ' $(ECO_DIR)/cases_bad.log
	@echo "eco-cases-bad: the changed case is caught"; echo "1 passed, 0 failed"

-include tools/eco_sim.mk
