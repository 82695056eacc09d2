# Link handshake of the stream FIFOs

PYTHON ?= python3
BUILD ?= build
LINK_MODEL_DIR := $(BUILD)/link_model

# Resets are held for at least three edges of each clock, as the integration notes require. Set
# LINK_MODEL_RESET_EDGES to 0 to let a reset input be released at once.
LINK_MODEL_RESET_EDGES ?= 3

# LINK_MODEL_OPTIONS can narrow link-model to one clock setting, for example --periods 71:200
LINK_MODEL_OPTIONS ?= --matrix

.PHONY: link-model link-model-bad link-model-drops

# Check the link rules of the RTL over every reset and clock edge order
link-model: SHELL := /bin/bash
link-model:
	@mkdir -p $(LINK_MODEL_DIR)
	$(PYTHON) scripts/link_model.py --rules new --reset-edges $(LINK_MODEL_RESET_EDGES) $(LINK_MODEL_OPTIONS) \
	  | tee $(LINK_MODEL_DIR)/new.log; \
	  exit $${PIPESTATUS[0]}

# The release 1.8 rules must fail with their deadlock
link-model-bad:
	@mkdir -p $(LINK_MODEL_DIR)
	@status=0; $(PYTHON) scripts/link_model.py --rules old --reset-edges $(LINK_MODEL_RESET_EDGES) \
	  > $(LINK_MODEL_DIR)/old.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "link model: passed the release 1.8 rules"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q '^liveness: FAIL, deadlock' $(LINK_MODEL_DIR)/old.log; then \
	  cat $(LINK_MODEL_DIR)/old.log; echo "link model: the release 1.8 rules failed for another reason"; exit 1; \
	fi; \
	sed -n '/^liveness: FAIL, deadlock/,/no clock edge sequence/p' $(LINK_MODEL_DIR)/old.log; \
	echo "link model: the release 1.8 rules deadlock, as they must"

# Leave out each rule in turn, and list the rules whose loss no check sees
link-model-drops: SHELL := /bin/bash
link-model-drops:
	@mkdir -p $(LINK_MODEL_DIR)
	$(PYTHON) scripts/link_model.py --rules new --reset-edges $(LINK_MODEL_RESET_EDGES) --each-drop \
	  | tee $(LINK_MODEL_DIR)/drops.log | sed -n '/^with all rules/,$$p'; \
	  exit $${PIPESTATUS[0]}
