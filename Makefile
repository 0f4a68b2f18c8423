# =============================================================================
# Makefile : Wenatchee-DCC build, checks and sign-off
# =============================================================================

DCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export DCC_ROOT

PYTHON  ?= python3
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include flow/verify.mk
include checks/checks.mk

CHECK_DIR = $(DCC_ROOT)/build/check

# -----------------------------------------------------------------------------
# Model and vectors
# -----------------------------------------------------------------------------

.PHONY: model vectors docs
model:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) model/generate.py

docs:
	@for document in doc/*.rst README.rst; do \
	    $(PYTHON) -m docutils --halt=warning $$document /dev/null || exit 1; \
	done

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

.PHONY: lock bench mutants
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/dcc.toml --only lock,design,bench --out $(CHECK_DIR)/bench

mutants:
	$(SIGNOFF) run signoff/dcc.toml --only lock,design,bench,mutants --out $(CHECK_DIR)/function

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The landing check: model, testbench and mutants, then the flow through
# global placement with its own rules, equivalence and the early sign-off.
.PHONY: check
check: docs model mutants place check-placed check-placed-selftest check-floorplan \
       check-floorplan-fails equivalence equivalence-selftest early checks-selftest
