# =============================================================================
# eco.mk : revision B design copy, synthesis and equivalence
# =============================================================================

REVB_DIR       = $(DCC_ROOT)/build/revb
REVB_STAGING   = $(REVB_DIR)/staging
REVB_DESIGN    = $(REVB_DIR)/design.json
REVB_FILE_LIST = $(REVB_DIR)/rtl/files.f
REVB_SYNTH_DIR = $(REVB_DIR)/synth
REVB_FLOW_WORK = $(REVB_DIR)/flow
REVB_NETLIST   = $(REVB_SYNTH_DIR)/dcc.v

# -----------------------------------------------------------------------------
# Patched design
# -----------------------------------------------------------------------------

# RTL patches first, then testbench patches, each set in name order. Every
# patch holds paths from the project root with one leading folder (a/, b/).
REVB_PATCHES = $(sort $(wildcard $(DCC_ROOT)/eco/rtl/*.patch)) $(sort $(wildcard $(DCC_ROOT)/eco/tb/*.patch))
REVB_TESTS   = $(sort $(wildcard $(DCC_ROOT)/tests/cases/revb_*/*))
REVB_INPUTS  = $(shell cd $(DCC_ROOT) && find rtl tb -type f | sort) design.json \
               tests/cases/README.txt $(REVB_TESTS:$(DCC_ROOT)/%=%) $(REVB_PATCHES:$(DCC_ROOT)/%=%) eco/eco.mk

# The stamp holds the checksums of every input and is rewritten only when
# they change, so the copy is remade on a change of content alone.
$(REVB_DIR)/inputs.sum: FORCE
	@mkdir -p $(REVB_DIR)
	@cd $(DCC_ROOT) && sha256sum $(REVB_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revb-design: inputs changed"; fi

# The patches apply to the copy as it lies in the project, and the paths are
# moved under build/revb/ afterwards. design.json is written last, so that a
# failed patch leaves no copy that looks complete.
$(REVB_DESIGN): $(REVB_DIR)/inputs.sum
	rm -rf $(REVB_STAGING) $@
	mkdir -p $(REVB_STAGING)/tests/cases
	cd $(DCC_ROOT) && cp -r rtl tb design.json $(REVB_STAGING)/
	cd $(DCC_ROOT) && cp -r tests/cases/README.txt $(wildcard $(DCC_ROOT)/tests/cases/revb_*) $(REVB_STAGING)/tests/cases/
	@for patch in $(REVB_PATCHES); do \
	    echo "applying $${patch#$(DCC_ROOT)/}"; \
	    patch -d $(REVB_STAGING) -p1 --batch --forward --fuzz=0 --reject-file=- \
	        --no-backup-if-mismatch < $$patch || { echo "revb-design: $${patch#$(DCC_ROOT)/} does not apply"; exit 1; }; \
	done
	sed -i -e 's:^rtl/:build/revb/rtl/:' $(REVB_STAGING)/rtl/files.f
	sed -i -e 's:"rtl/:"build/revb/rtl/:' -e 's:"tb/:"build/revb/tb/:' -e 's:"tests/:"build/revb/tests/:' \
	    $(REVB_STAGING)/design.json
	rm -rf $(REVB_DIR)/rtl $(REVB_DIR)/tb $(REVB_DIR)/tests
	mv $(REVB_STAGING)/rtl $(REVB_STAGING)/tb $(REVB_STAGING)/tests $(REVB_DIR)/
	mv $(REVB_STAGING)/design.json $@
	rmdir $(REVB_STAGING)

.PHONY: revb-design
revb-design: $(REVB_DESIGN)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Revision A's synthesis rule, run on the patched file list with its own
# output folder, stamps and macro views.
REVB_SYNTH_ARGS = DCC_FILE_LIST=$(REVB_FILE_LIST) SYNTH_DIR=$(REVB_SYNTH_DIR) FLOW_WORK=$(REVB_FLOW_WORK)

.PHONY: revb-synth
revb-synth: revb-design
	$(MAKE) --no-print-directory -C $(DCC_ROOT) -f Makefile $(REVB_SYNTH_ARGS) synth

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The synthesized netlist against the patched RTL. The sign-off configuration
# is read only for its inserted scan ports, which both revisions share.
REVB_EQUIVALENCE_BUDGET ?= 600
REVB_VIEW_LIBS = $(SRAM_NAMES:%=$(REVB_FLOW_WORK)/views/%_TT_1p8V_25C.lib)
REVB_PROVE = cd $(DCC_ROOT) && $(PYTHON) $(DCC_TOOLS)/equivalence.py \
             --libs $(SLOW_LIB) $(REVB_VIEW_LIBS) --stages $(REVB_SYNTH_DIR)/reports/stages \
             --design $(REVB_DESIGN) --signoff $(DCC_ROOT)/signoff/dcc.toml \
             --threads $(DCC_THREADS) --budget $(REVB_EQUIVALENCE_BUDGET) \
             --synthesis-exe $(SYNTHESIS_EXE) --equivalence-exe $(EQUIVALENCE_EXE)

.PHONY: revb-equivalence revb-equivalence-selftest
revb-equivalence: revb-synth
	$(REVB_PROVE) --sources $(REVB_FILE_LIST) --netlist $(REVB_NETLIST) --work $(REVB_DIR)/equivalence

# The wrong netlist is revision B's with the outputs of u_round_tie swapped,
# which turns the template rounding off again as in revision A. The proof
# must not pass on it. Equivalence gives no answer on this netlist within
# the budget, rather than a difference, so the self-test accepts either
# verdict but the equivalent one.
REVB_WRONG_NETLIST = $(REVB_DIR)/wrong_round_tie.v
REVB_WRONG_LOG     = $(REVB_DIR)/equivalence_selftest.log

revb-equivalence-selftest: revb-synth
	sed -e '/ u_round_tie (/,/);/{s/\.HI(/.SWAP(/;s/\.LO(/.HI(/;s/\.SWAP(/.LO(/}' $(REVB_NETLIST) > $(REVB_WRONG_NETLIST)
	@! cmp -s $(REVB_NETLIST) $(REVB_WRONG_NETLIST) || { echo "revb-equivalence-selftest: u_round_tie not found"; exit 1; }
	@if $(REVB_PROVE) --sources $(REVB_FILE_LIST) --netlist $(REVB_WRONG_NETLIST) \
	    --work $(REVB_DIR)/equivalence_selftest > $(REVB_WRONG_LOG) 2>&1; then \
	    cat $(REVB_WRONG_LOG); echo "revb-equivalence-selftest: the proof passed the netlist without rounding"; exit 1; \
	fi
	@grep -E "^  (verdict|wall time) |^equivalence: " $(REVB_WRONG_LOG)
	@grep -q "^  verdict  " $(REVB_WRONG_LOG) && ! grep -q "^  verdict  *EQUIVALENT " $(REVB_WRONG_LOG) || \
	    { echo "revb-equivalence-selftest: no verdict on the wrong netlist"; exit 1; }
	@echo "revb-equivalence-selftest: the proof refused the netlist without rounding, as it must"
