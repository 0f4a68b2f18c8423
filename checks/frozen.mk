# =============================================================================
# frozen.mk : released revisions against their checksums
# =============================================================================

DCC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON   ?= python3

ifndef expect_failure
$(error frozen.mk needs expect_failure of checks/checks.mk, included before it)
endif

FROZEN_WORK ?= $(DCC_ROOT)/build/frozen
FROZEN       = $(PYTHON) $(DCC_ROOT)/scripts/frozen_sums.py --root $(DCC_ROOT)

.PHONY: check-frozen check-frozen-selftest

# The built files are read where the rules of each revision leave them, and
# are never prerequisites here, so that this check cannot start a build.
check-frozen:
	$(FROZEN)

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# Bad inputs: revision A's DEF and revision E's released DEF, each with its
# first placed component moved one site east, and the top RTL file with one
# byte of its banner changed.
FROZEN_DEF        = build/dcc/final/dcc.def
FROZEN_LAYOUT_DEF = build/dcc_e/final/dcc.def
FROZEN_SOURCE     = rtl/dcc.sv
FROZEN_MOVED_DEF  = $(FROZEN_WORK)/moved_component.def
FROZEN_MOVED_E    = $(FROZEN_WORK)/moved_component_e.def
FROZEN_BAD_RTL    = $(FROZEN_WORK)/changed_byte.sv

# The first placed component of a DEF moved one site east
define move_component
awk '/^ROW / && step == "" { for (i = 1; i <= NF; i++) if ($$i == "STEP") step = $$(i + 1) } \
    /^COMPONENTS / { inside = 1 } \
    /^END COMPONENTS/ { inside = 0 } \
    inside && !moved && $$4 == "+" && $$5 == "PLACED" && step != "" { \
        line = $$0; sub("PLACED \\( " $$7 " ", "PLACED ( " $$7 + step " ", line); print line; \
        print "moved " $$2 " from x " $$7 " to " $$7 + step > "/dev/stderr"; moved = 1; next } \
    { print } \
    END { if (!moved) { print "no placed component" > "/dev/stderr"; exit 1 } }' $(1) > $(2)
endef

check-frozen-selftest:
	@mkdir -p $(FROZEN_WORK)
	@test -f $(DCC_ROOT)/$(FROZEN_DEF) || { echo "check_frozen: FAIL (no $(FROZEN_DEF) to copy)"; exit 1; }
	$(call move_component,$(DCC_ROOT)/$(FROZEN_DEF),$(FROZEN_MOVED_DEF))
	@! cmp -s $(DCC_ROOT)/$(FROZEN_DEF) $(FROZEN_MOVED_DEF) || { echo "check-frozen-selftest: no component moved"; exit 1; }
	sed '1s/=/-/' $(DCC_ROOT)/$(FROZEN_SOURCE) > $(FROZEN_BAD_RTL)
	@test "$$(cmp -l $(DCC_ROOT)/$(FROZEN_SOURCE) $(FROZEN_BAD_RTL) | wc -l)" -eq 1 \
	    || { echo "check-frozen-selftest: the copy of $(FROZEN_SOURCE) does not differ in one byte"; exit 1; }
	$(call expect_failure,check_frozen,$(FROZEN) \
	    --instead $(FROZEN_DEF)=$(FROZEN_MOVED_DEF),$(FROZEN_WORK)/moved_component.log,FAIL $(FROZEN_DEF) differs)
	$(call expect_failure,check_frozen,$(FROZEN) \
	    --instead $(FROZEN_SOURCE)=$(FROZEN_BAD_RTL),$(FROZEN_WORK)/changed_byte.log,FAIL $(FROZEN_SOURCE) differs)
	@test -f $(DCC_ROOT)/$(FROZEN_LAYOUT_DEF) || { echo "check_frozen: FAIL (no $(FROZEN_LAYOUT_DEF) to copy)"; exit 1; }
	$(call move_component,$(DCC_ROOT)/$(FROZEN_LAYOUT_DEF),$(FROZEN_MOVED_E))
	$(call expect_failure,check_frozen,$(FROZEN) \
	    --instead $(FROZEN_LAYOUT_DEF)=$(FROZEN_MOVED_E),$(FROZEN_WORK)/moved_component_e.log,FAIL $(FROZEN_LAYOUT_DEF) differs)
