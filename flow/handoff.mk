# =============================================================================
# handoff.mk : hand-off views of revision A or B
# =============================================================================

# -----------------------------------------------------------------------------
# Revision and inputs
# -----------------------------------------------------------------------------

# make handoff HANDOFF_REVISION=b writes revision B's views, and handoff-all
# writes both. Every input can be given on the command line, so that views
# can be written from a copy of a layout. For handoff-all, give the folders
# HANDOFF_FINAL_a and HANDOFF_FINAL_b, since the other inputs would reach
# both revisions.
HANDOFF_REVISION ?= a
HANDOFF_FINAL_a  ?= $(FINAL_DIR)
HANDOFF_FINAL_b  ?= $(DCC_ROOT)/build/dcc_b/final
HANDOFF_FINAL    ?= $(HANDOFF_FINAL_$(HANDOFF_REVISION))
HANDOFF_DEF      ?= $(HANDOFF_FINAL)/dcc.def
HANDOFF_GDS      ?= $(HANDOFF_FINAL)/dcc.gds
HANDOFF_MACRO_LEFS ?= $(VIEW_LEFS)
HANDOFF_MACRO_LIBS ?= $(VIEW_LIBS)

HANDOFF_ROOT     ?= $(DCC_ROOT)/build/handoff
HANDOFF_OUT      ?= $(HANDOFF_ROOT)/rev_$(HANDOFF_REVISION)
HANDOFF_WORK     ?= $(HANDOFF_ROOT)/work/rev_$(HANDOFF_REVISION)

ifeq ($(filter a b,$(HANDOFF_REVISION)),)
$(error HANDOFF_REVISION must be a or b)
endif

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

HANDOFF_CORNERS  = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RULES    = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RULES_ss_100C_1v60 = $(HANDOFF_RULES).max.calibre
RULES_tt_025C_1v80 = $(HANDOFF_RULES).nom.calibre
RULES_ff_n40C_1v95 = $(HANDOFF_RULES).min.calibre

# The via resistances are those that the layout's ECO stage extracts with.
HANDOFF_CUT_RESISTANCE = $(shell sed -n 's/^export DCC_CUT_RESISTANCE *= *//p' $(DCC_ROOT)/flow/config.mk)

HANDOFF_TECH_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# -----------------------------------------------------------------------------
# Inputs stamp
# -----------------------------------------------------------------------------

# The layout is read as a file and never remade from here. The stamp holds
# the checksums of everything that the views are made from, and is rewritten
# only when one of them changes.
HANDOFF_SCRIPTS = $(addprefix $(DCC_ROOT)/, flow/handoff.tcl flow/handoff_clocks.tcl \
                    scripts/handoff_sdc.py scripts/handoff_clocks.py)
HANDOFF_STAMP   = $(HANDOFF_WORK)/inputs.sum

$(HANDOFF_STAMP): FORCE
	@mkdir -p $(HANDOFF_WORK)
	@for file in $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_MACRO_LEFS) $(HANDOFF_MACRO_LIBS); do \
	    test -s $$file || { echo "handoff: FAIL (no file $$file)"; exit 1; }; \
	done
	@{ sha256sum $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_MACRO_LEFS) $(HANDOFF_MACRO_LIBS) \
	    $(HANDOFF_SCRIPTS) $(wildcard $(DCC_ROOT)/constraints/*.sdc); echo '$(HANDOFF_CUT_RESISTANCE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: revision $(HANDOFF_REVISION) inputs changed"; fi

# -----------------------------------------------------------------------------
# Timing views, parasitics and abstract
# -----------------------------------------------------------------------------

# Each corner is written in a session of its own, with that corner's
# libraries alone, because with several corners loaded the fast model takes
# the slow clock-to-output and hides hold misses at the chip.
HANDOFF_VIEW_SDC = $(HANDOFF_WORK)/view_func.sdc

$(HANDOFF_VIEW_SDC): $(HANDOFF_STAMP)
	$(PYTHON) $(DCC_ROOT)/scripts/handoff_sdc.py --mode func --root $(DCC_ROOT) \
	    --revision $(HANDOFF_REVISION) --no-clock-drivers --out $@

define handoff_corner
$(HANDOFF_OUT)/dcc_$(1).lib $(HANDOFF_OUT)/dcc_$(1).spef $(HANDOFF_WORK)/clock_pins_$(1).txt \
$(HANDOFF_WORK)/clocks_$(1).txt $(if $(2),$(HANDOFF_OUT)/dcc.lef $(HANDOFF_OUT)/dcc.v) &: \
        $(HANDOFF_STAMP) $(HANDOFF_VIEW_SDC)
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)
	HANDOFF_CORNER=$(1) \
	HANDOFF_LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(HANDOFF_MACRO_LIBS)" \
	HANDOFF_LEFS="$(HANDOFF_MACRO_LEFS)" \
	HANDOFF_DEF=$(HANDOFF_DEF) \
	HANDOFF_SDC=$(HANDOFF_VIEW_SDC) \
	HANDOFF_RULES=$(RULES_$(1)) \
	HANDOFF_CUT_RESISTANCE="$(HANDOFF_CUT_RESISTANCE)" \
	HANDOFF_VIEWS=$(HANDOFF_OUT) \
	HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_ABSTRACT=$(if $(2),1,0) \
	$(LAYOUT) $(DCC_ROOT)/flow/handoff.tcl > $(HANDOFF_WORK)/views_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/views_$(1).log; exit 1; }
	@grep -h "FAIL" $(HANDOFF_WORK)/views_$(1).log && exit 1 || true
	test -s $(HANDOFF_OUT)/dcc_$(1).lib
	test -s $(HANDOFF_OUT)/dcc_$(1).spef
endef

$(eval $(call handoff_corner,ss_100C_1v60,abstract))
$(eval $(call handoff_corner,tt_025C_1v80,))
$(eval $(call handoff_corner,ff_n40C_1v95,))

# -----------------------------------------------------------------------------
# Clock figures and constraints
# -----------------------------------------------------------------------------

HANDOFF_CLOCK_PINS = $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/clock_pins_%.txt)

$(HANDOFF_WORK)/references.txt $(HANDOFF_OUT)/clocks.rst &: $(HANDOFF_CLOCK_PINS)
	$(PYTHON) $(DCC_ROOT)/scripts/handoff_clocks.py --work $(HANDOFF_WORK) --corners $(HANDOFF_CORNERS) \
	    --references $(HANDOFF_WORK)/references.txt --table $(HANDOFF_OUT)/clocks.rst

$(HANDOFF_OUT)/dcc_%.sdc: $(HANDOFF_WORK)/references.txt $(HANDOFF_STAMP)
	$(PYTHON) $(DCC_ROOT)/scripts/handoff_sdc.py --mode $* --root $(DCC_ROOT) \
	    --revision $(HANDOFF_REVISION) --references $< --out $@

# -----------------------------------------------------------------------------
# Layout, pins, spare sets and the respin script
# -----------------------------------------------------------------------------

$(HANDOFF_OUT)/dcc.gds: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_OUT)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_OUT)/pins.txt: $(HANDOFF_STAMP) $(DCC_ROOT)/scripts/handoff_pins.py
	@mkdir -p $(HANDOFF_OUT)
	$(PYTHON) $(DCC_ROOT)/scripts/handoff_pins.py --def $(HANDOFF_DEF) --out $@

# Revision A's listing marks the sets that revision B's layout takes, once
# that layout exists.
HANDOFF_RESPIN_DEF   = $(wildcard $(HANDOFF_FINAL_b)/dcc.def)
HANDOFF_SPARE_ARGS_a = $(if $(HANDOFF_RESPIN_DEF),--respin-def $(HANDOFF_RESPIN_DEF))

$(HANDOFF_OUT)/spares.txt: $(HANDOFF_STAMP) $(DCC_ROOT)/scripts/handoff_spares.py \
                           $(if $(filter a,$(HANDOFF_REVISION)),$(HANDOFF_RESPIN_DEF))
	@mkdir -p $(HANDOFF_OUT)
	$(PYTHON) $(DCC_ROOT)/scripts/handoff_spares.py --def $(HANDOFF_DEF) \
	    --lef $(HANDOFF_TECH_LEFS) $(HANDOFF_MACRO_LEFS) $(HANDOFF_SPARE_ARGS_$(HANDOFF_REVISION)) --out $@

# Revision B carries the ECO script that flow/revb.mk runs on revision A's
# database, flow/revb.mk itself and the patches in eco/, as committed.
HANDOFF_ECO_SCRIPTS ?= $(sort $(shell sed -n 's|.*RUN_SCRIPT=$$(DCC_ROOT)/\([^ ]*\).*|\1|p' \
                         $(DCC_ROOT)/flow/revb.mk 2>/dev/null))

.PHONY: handoff-eco
handoff-eco:
	@test -f $(DCC_ROOT)/flow/revb.mk || { echo "handoff: FAIL (no flow/revb.mk)"; exit 1; }
	@test -n "$(HANDOFF_ECO_SCRIPTS)" || { echo "handoff: FAIL (flow/revb.mk names no ECO script)"; exit 1; }
	@test -d $(DCC_ROOT)/eco || { echo "handoff: FAIL (no eco/)"; exit 1; }
	@cd $(DCC_ROOT) && for path in flow/revb.mk $(HANDOFF_ECO_SCRIPTS) eco; do \
	    git cat-file -e HEAD:$$path 2>/dev/null || { echo "handoff: FAIL ($$path is not committed)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT)/respin
	mkdir -p $(HANDOFF_OUT)/respin
	cd $(DCC_ROOT) && git archive HEAD flow/revb.mk $(HANDOFF_ECO_SCRIPTS) eco | tar -xf - -C $(HANDOFF_OUT)/respin

# -----------------------------------------------------------------------------
# Read-back check and manifest
# -----------------------------------------------------------------------------

HANDOFF_VIEWS = $(HANDOFF_OUT)/dcc.gds $(HANDOFF_OUT)/dcc.lef $(HANDOFF_OUT)/dcc.v \
                $(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/dcc_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/dcc_%.spef) \
                $(HANDOFF_OUT)/dcc_func.sdc $(HANDOFF_OUT)/dcc_shift.sdc $(HANDOFF_OUT)/clocks.rst \
                $(HANDOFF_OUT)/pins.txt $(HANDOFF_OUT)/spares.txt

HANDOFF_CHECK = $(PYTHON) $(DCC_ROOT)/scripts/handoff_check.py --router "$(LAYOUT)" \
                --corners $(HANDOFF_CORNERS) \
                --cell-libs $(HANDOFF_CORNERS:%=$(SC_LIB_DIR)/sky130_fd_sc_hd__%.lib) \
                --macro-libs $(HANDOFF_MACRO_LIBS) --lefs $(HANDOFF_TECH_LEFS) $(HANDOFF_MACRO_LEFS)

$(HANDOFF_WORK)/check.log: $(HANDOFF_VIEWS) $(DCC_ROOT)/scripts/handoff_check.py
	$(HANDOFF_CHECK) --views $(HANDOFF_OUT) --work $(HANDOFF_WORK)/check > $@.partial 2>&1; \
	    status=$$?; cat $@.partial; test $$status -eq 0 || exit 1
	mv $@.partial $@

# The manifest ties the views to the layout and to the commit they were
# written at, and says when the files that they are made from differ from it.
HANDOFF_SOURCES = constraints flow/config.mk flow/handoff.mk flow/handoff.tcl flow/handoff_clocks.tcl \
                  scripts/handoff_sdc.py scripts/handoff_clocks.py scripts/handoff_pins.py scripts/handoff_spares.py
$(HANDOFF_OUT)/MANIFEST: $(HANDOFF_WORK)/check.log $(if $(filter b,$(HANDOFF_REVISION)),handoff-eco)
	{ echo "revision   $(HANDOFF_REVISION)"; \
	  echo "commit     $$(cd $(DCC_ROOT) && git rev-parse --short HEAD)$$(cd $(DCC_ROOT) && git diff --quiet HEAD -- $(HANDOFF_SOURCES) || echo ' (with local changes)')"; \
	  echo "layout     $$(sha256sum $(HANDOFF_DEF))"; \
	  echo "           $$(sha256sum $(HANDOFF_GDS))"; \
	  $(if $(filter a,$(HANDOFF_REVISION)),$(if $(HANDOFF_RESPIN_DEF),echo "layout b   $$(sha256sum $(HANDOFF_RESPIN_DEF))";)) \
	  echo; cd $(HANDOFF_OUT) && find . -type f ! -name MANIFEST | sort | xargs sha256sum; } > $@

.PHONY: handoff handoff-all handoff-check-selftest
handoff: $(HANDOFF_OUT)/MANIFEST

handoff-all:
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=a
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=b

# The check must fail on views that are wrong. The bad inputs give the slow
# timing model as the fast one, and the project's own func constraints,
# which source other files, as the hand-off constraints.
HANDOFF_BAD = $(HANDOFF_ROOT)/work/bad_views

handoff-check-selftest: $(HANDOFF_WORK)/check.log
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cd $(HANDOFF_OUT) && cp dcc.lef dcc.v dcc_*.spef dcc_shift.sdc dcc_ss_100C_1v60.lib dcc_tt_025C_1v80.lib $(HANDOFF_BAD)/
	cp $(HANDOFF_OUT)/dcc_ss_100C_1v60.lib $(HANDOFF_BAD)/dcc_ff_n40C_1v95.lib
	cp $(DCC_ROOT)/constraints/dcc_func.sdc $(HANDOFF_BAD)/dcc_func.sdc
	$(call expect_failure,handoff_check,$(HANDOFF_CHECK) --views $(HANDOFF_BAD) \
	    --work $(HANDOFF_BAD)/check,$(HANDOFF_BAD)/check.log,clock to)
	@grep -q "dcc_func.sdc line .* reads another file" $(HANDOFF_BAD)/check.log \
	    || { echo "handoff_check did not fail on the sourced constraints"; exit 1; }
	@grep -q "session sdc_func: " $(HANDOFF_BAD)/check.log && grep -q "^miss: session sdc_func" $(HANDOFF_BAD)/check.log \
	    || { echo "handoff_check read the sourced constraints without error"; exit 1; }
