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
include flow/handoff.mk
include checks/checks.mk
include checks/frozen.mk
-include eco/eco.mk
-include flow/revb.mk
-include flow/revc.mk
-include flow/revd.mk
-include flow/reve.mk
-include flow/revf.mk

CHECK_DIR = $(DCC_ROOT)/build/check

# -----------------------------------------------------------------------------
# Model and vectors
# -----------------------------------------------------------------------------

.PHONY: model vectors docs
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/revd_test.py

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
	$(SIGNOFF) run signoff/dcc.toml --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/function

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The landing check: model, testbench and mutants, revision B's testbench,
# then the flow through global placement with its own rules, equivalence
# and the early sign-off, and revision E's testbench, coverage and mutants
# with its multiplier proved and compared against revision D's, and its flow
# through placement with its early sign-off, and revision F's clock check
# self-test and its wrapper comparison and proofs with their self-tests.
# Revisions C and D are released,
# and make signoff and check-frozen hold them.
.PHONY: check
check: docs model mutants revb-bench place check-placed check-placed-selftest check-floorplan \
       check-floorplan-fails equivalence equivalence-selftest early checks-selftest \
       reve-function reve-multiplier-proof reve-multiplier-compare reve-multiplier-compare-selftest \
       reve-place reve-check-floorplan reve-early \
       revf-design revf-check-skew-selftest revf-wrapper-compare revf-wrapper-compare-selftest \
       revf-wrapper-proof revf-wrapper-proof-selftest revf-wrapper-proof-unbounded \
       revf-wrapper-proof-unbounded-selftest

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Revision A's routed layout, the sign-off command on it, and then the
# project's own checks of what the command does not measure, followed by the
# same for revision B (flow/revb.mk), revision C (flow/revc.mk), revision D
# (flow/revd.mk) and revision E (flow/reve.mk), and last the comparison of A
# and B with release 1.0 and of the layouts of C, D and E with release 1.3. Every part runs to the end, and the target fails if any
# failed. The clock check reads the parasitics that the routed-design repair
# extracted, before metal fill.
SIGNOFF_DIR   = $(DCC_ROOT)/build/signoff/dcc
FINAL_DEF     = $(FINAL_DIR)/dcc.def
OWN_CHECK_ARGS = UTILIZATION_DEF=$(FINAL_DEF) SPARES_DEF=$(FINAL_DEF) SCAN_DEF=$(FINAL_DEF) \
                 SKEW_DEF=$(FINAL_DEF) SKEW_SPEF_SLOW=$(ORFS_RESULTS)/5_4_eco_after_slow.spef \
                 SKEW_SPEF_FAST=$(ORFS_RESULTS)/5_4_eco_after_fast.spef \
                 RESET_NETLIST=$(ORFS_RESULTS)/6_final.v

.PHONY: signoff own-checks
signoff: final layout-image
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory revb-signoff || status=1; \
	$(MAKE) --no-print-directory revc-signoff || status=1; \
	$(MAKE) --no-print-directory revd-signoff || status=1; \
	$(MAKE) --no-print-directory reve-signoff || status=1; \
	$(MAKE) --no-print-directory check-frozen check-frozen-selftest || status=1; \
	exit $$status

own-checks: final
	$(MAKE) --no-print-directory -k $(OWN_CHECK_ARGS) check-utilization check-spares check-skew \
	    check-scan check-reset-sim checks-selftest
