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

# The landing check. Revision A runs its model, testbench and mutants, its
# flow through global placement with the placed-design and floorplan rules,
# equivalence and the early sign-off, and revision B's testbench. Revision E
# runs its testbench, coverage and mutants, its multiplier checks, and its
# placement with the floorplan rules and the early sign-off. Revision F runs
# its testbench, coverage and mutants, its clock-check self-test, its wrapper
# comparison and proofs, and its placement with the floorplan rules, a proof
# of the placed netlist and the early sign-off. The three share no build
# folder, so they can run side by side under make -j. Revisions C and D are
# released, and make signoff and check-frozen hold them.
.PHONY: check check-revision-f place-checks reve-place-checks
check: docs model mutants revb-bench place-checks checks-selftest \
       reve-function reve-multiplier-proof reve-multiplier-compare reve-multiplier-compare-selftest \
       reve-place-checks check-revision-f

# The wrapper checks name files of revision E's copy, which make looks for
# as soon as it reads their rules, so they run in a make of their own once
# the copies exist.
check-revision-f: revf-design
	$(MAKE) --no-print-directory revf-function revf-check-skew-selftest \
	    revf-wrapper-compare revf-wrapper-compare-selftest revf-wrapper-proof \
	    revf-wrapper-proof-selftest revf-wrapper-proof-unbounded \
	    revf-wrapper-proof-unbounded-selftest revf-place-checks

# Placement and the checks on it run in a make of their own with one job,
# for each revision. The flow's makefile leaves some files to the recipes of
# others and fails under -j, and two makes on one build folder would race.
place-checks:
	$(MAKE) --no-print-directory -j1 place check-placed check-placed-selftest check-floorplan \
	    check-floorplan-fails equivalence equivalence-selftest early

reve-place-checks: reve-design
	$(REVE_MAKE) -j1 REVE_SOURCE_DESIGN= revc-place revc-check-floorplan revc-early

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Revision A's routed layout, the sign-off command on it, and then the
# project's own checks of what the command does not measure, followed by the
# same for revision B (flow/revb.mk), revision C (flow/revc.mk), revision D
# (flow/revd.mk), revision E (flow/reve.mk) and revision F (flow/revf.mk),
# and last the comparison of A and B with release 1.0 and of the layouts of
# C, D, E and F with release 1.5. Every part runs to the end, and the target
# fails if any failed. The clock check reads the parasitics that the
# routed-design repair extracted, before metal fill.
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
	$(MAKE) --no-print-directory revf-signoff || status=1; \
	$(MAKE) --no-print-directory check-frozen check-frozen-selftest || status=1; \
	exit $$status

own-checks: final
	$(MAKE) --no-print-directory -k $(OWN_CHECK_ARGS) check-utilization check-spares check-skew \
	    check-scan check-reset-sim checks-selftest
