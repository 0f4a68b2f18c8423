# =============================================================================
# revd.mk : revision D design copy, layout, checks and sign-off
# =============================================================================

# Revision D is revision B's design with patches of its own, laid out by
# revision C's rules on revision A's outline, with settings under flow/revd
# and a build folder of its own.
REVD_DIR       = $(DCC_ROOT)/build/dcc_d
REVD_STAGING   = $(REVD_DIR)/staging
REVD_DESIGN    = $(REVD_DIR)/design.json
REVD_FILE_LIST = $(REVD_DIR)/rtl/files.f
REVD_CONFIG    = $(DCC_ROOT)/flow/revd/config.mk

# -----------------------------------------------------------------------------
# Patched design
# -----------------------------------------------------------------------------

# RTL patches first, then testbench patches, each set in name order. Every
# patch holds paths from the project root with one leading folder (a/, b/),
# as revision B's do, and applies after them.
REVD_PATCHES = $(sort $(wildcard $(DCC_ROOT)/eco/revd/rtl/*.patch)) $(sort $(wildcard $(DCC_ROOT)/eco/revd/tb/*.patch))
REVD_CASES   = $(sort $(wildcard $(DCC_ROOT)/tests/cases/revd_*))
REVD_INPUTS  = $(REVD_PATCHES:$(DCC_ROOT)/%=%) flow/revd.mk

# The stamp holds the checksums of revision B's copy, the patches and the
# vectors, and is rewritten only when they change.
$(REVD_DIR)/inputs.sum: $(REVB_DESIGN) FORCE
	@mkdir -p $(REVD_DIR)
	@cd $(DCC_ROOT) && { sha256sum $(REVD_INPUTS); \
	    find build/revb/design.json build/revb/rtl build/revb/tb build/revb/tests \
	        $(REVD_CASES:$(DCC_ROOT)/%=%) -type f | sort | xargs sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revd-design: inputs changed"; fi

# Revision B's copy is taken back to the project's paths, so that the
# patches apply as they would to the project, and moved under build/dcc_d/
# afterwards. A patch that adds a source must add it to both rtl/files.f
# and design.json. design.json is written last, so that a failed patch
# leaves no copy that looks complete.
$(REVD_DESIGN): $(REVD_DIR)/inputs.sum
	rm -rf $(REVD_STAGING) $@
	mkdir -p $(REVD_STAGING)
	cp -r $(REVB_DIR)/rtl $(REVB_DIR)/tb $(REVB_DIR)/tests $(REVD_STAGING)/
	sed -e 's:"build/revb/:":' $(REVB_DESIGN) > $(REVD_STAGING)/design.json
	sed -i -e 's:^build/revb/rtl/:rtl/:' $(REVD_STAGING)/rtl/files.f
	@for patch in $(REVD_PATCHES); do \
	    echo "applying $${patch#$(DCC_ROOT)/}"; \
	    patch -d $(REVD_STAGING) -p1 --batch --forward --fuzz=0 --reject-file=- \
	        --no-backup-if-mismatch < $$patch || { echo "revd-design: $${patch#$(DCC_ROOT)/} does not apply"; exit 1; }; \
	done
	$(if $(REVD_CASES),cp -r $(REVD_CASES) $(REVD_STAGING)/tests/cases/)
	@cd $(REVD_STAGING) && $(PYTHON) -c 'import json, sys; \
	    listed = [line.strip() for line in open("rtl/files.f") if line.strip()]; \
	    named = json.load(open("design.json"))["files"]; \
	    sys.exit(0 if listed == named else "revd-design: rtl/files.f and design.json name different sources")'
	sed -i -e 's:^rtl/:build/dcc_d/rtl/:' $(REVD_STAGING)/rtl/files.f
	sed -i -e 's:"rtl/:"build/dcc_d/rtl/:' -e 's:"tb/:"build/dcc_d/tb/:' -e 's:"tests/:"build/dcc_d/tests/:' \
	    -e 's:"flow/config.mk":"flow/revd/config.mk":' $(REVD_STAGING)/design.json
	@grep -q '"flow/revd/config.mk"' $(REVD_STAGING)/design.json || { echo "revd-design: no flow settings"; exit 1; }
	rm -rf $(REVD_DIR)/rtl $(REVD_DIR)/tb $(REVD_DIR)/tests
	mv $(REVD_STAGING)/rtl $(REVD_STAGING)/tb $(REVD_STAGING)/tests $(REVD_DIR)/
	mv $(REVD_STAGING)/design.json $@
	rmdir $(REVD_STAGING)

.PHONY: revd-design
revd-design: $(REVD_DESIGN)

# -----------------------------------------------------------------------------
# Layout, checks and sign-off
# -----------------------------------------------------------------------------

# Revision C's rules in a make of their own, on revision D's copy, settings
# and folders. The outline is fixed in the settings, so none is derived.
REVD_MAKE = $(MAKE) --no-print-directory -C $(DCC_ROOT) -f Makefile \
            REVC_REVISION=d REVC_DIR=$(REVD_DIR) REVC_CONFIG=$(REVD_CONFIG) \
            REVC_SOURCE_DESIGN= REVC_FILE_LIST=$(REVD_FILE_LIST) REVC_OUTLINE= \
            REVC_CHECKS_WORK=$(DCC_ROOT)/build/checks_d \
            REVC_SIGNOFF_CONFIG=signoff/dcc_revd.toml REVC_SIGNOFF_DIR=$(DCC_ROOT)/build/signoff/dcc_revd \
            REVC_HANDOFF_OUT=$(HANDOFF_ROOT)/rev_d REVC_HANDOFF_WORK=$(HANDOFF_ROOT)/work/rev_d \
            REVC_HANDOFF_SOURCES="constraints eco/revd flow/revc flow/revd flow/revc.mk flow/revd.mk \
                flow/handoff.tcl flow/handoff_clocks.tcl scripts/handoff_sdc.py scripts/handoff_clocks.py \
                scripts/handoff_pins.py scripts/handoff_spares.py"

REVD_TARGETS = synth equivalence equivalence-selftest place check-floorplan early cts global-route \
               route eco final image own-checks cell-kinds placement-report signoff handoff

.PHONY: $(REVD_TARGETS:%=revd-%)
$(REVD_TARGETS:%=revd-%): revd-%: revd-design
	$(REVD_MAKE) revc-$*

# make signoff and make handoff-all take revision D too.
handoff-all: revd-handoff

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

# Revision D's testbench, coverage and mutants on its patched copy, as
# make mutants runs them for revision A.
.PHONY: revd-function
revd-function: revd-design
	$(SIGNOFF) run signoff/dcc_revd.toml --only lock,design,bench,coverage,mutants --out $(DCC_ROOT)/build/check/revd_function
