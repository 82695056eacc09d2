# Search edge flag ECO, the patched copy of the sources

ECO_SRC := $(BUILD)/burwell_acq_eco/src
ECO_DESIGN := $(BUILD)/burwell_acq_eco/design.json
ECO_PATCHES := eco/edge_flags/rtl.patch eco/edge_flags/model.patch eco/edge_flags/tests.patch

# RTL files that the patches add
ECO_NEW_RTL := rtl/top/acq_edge_flags.sv

# Copy the sources afresh and apply every patch. patch refuses fuzz here, and
# an offset fails as well, because the released files must match the
# patches line for line. The copy is built beside the old one and moved
# into place only when every patch applies.
.PHONY: eco-src
eco-src:
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new/tests/cases
	@cp -R rtl model tb $(ECO_SRC).new/
	@cp tests/gen_cases.py $(ECO_SRC).new/tests/
	@cp -R tests/cases/top $(ECO_SRC).new/tests/cases/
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
	  $(addprefix --add ,$(ECO_NEW_RTL)) --out $(ECO_DESIGN)

# The model's own checks of the flags
.PHONY: eco-model
eco-model: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/eco_flags/test_edge_flags.py

# Generate the cases again with the patched model, in a scratch copy. They
# must equal the cases that the patches hold.
.PHONY: eco-cases
eco-cases: eco-src
	@rm -rf $(BUILD)/burwell_acq_eco/cases
	@cp -R $(ECO_SRC) $(BUILD)/burwell_acq_eco/cases
	@cd $(BUILD)/burwell_acq_eco/cases && $(PYTHON) tests/gen_cases.py > gen_cases.log 2>&1 \
	  || { tail -20 $(BUILD)/burwell_acq_eco/cases/gen_cases.log; echo "0 passed, 1 failed"; exit 1; }
	@if diff -r $(ECO_SRC)/tests/cases/top $(BUILD)/burwell_acq_eco/cases/tests/cases/top > $(BUILD)/burwell_acq_eco/cases.diff; then \
	  echo "eco-cases: $$(ls $(ECO_SRC)/tests/cases/top | wc -l) cases equal the generator's"; echo "1 passed, 0 failed"; \
	else \
	  head -20 $(BUILD)/burwell_acq_eco/cases.diff; echo "eco-cases: the patched cases differ from the generator's"; \
	  echo "0 passed, 1 failed"; exit 1; \
	fi

-include tools/eco_sim.mk
