# =============================================================================
# revc.mk : revision C layout, its checks and sign-off
# =============================================================================

# Revision C lays out revision B's RTL (the frozen RTL with the patches of
# eco/) anew on every layer, with settings and hooks of its own under
# flow/revc and a build folder of its own.
REVC_DIR        ?= $(DCC_ROOT)/build/dcc_c
REVC_WORK       ?= $(REVC_DIR)/flow
REVC_SYNTH_DIR  ?= $(REVC_DIR)/synth
REVC_FINAL_DIR  ?= $(REVC_DIR)/final
REVC_CONFIG     ?= $(DCC_ROOT)/flow/revc/config.mk
REVC_HOOKS      ?= $(DCC_ROOT)/flow/revc
REVC_RESULTS     = $(REVC_WORK)/results/sky130hd/dcc/base
REVC_LOGS        = $(REVC_WORK)/logs/sky130hd/dcc/base
REVC_STAMPS      = $(REVC_WORK)/stamps
REVC_NETLIST     = $(REVC_SYNTH_DIR)/dcc.v
REVC_DESIGN      = $(REVC_DIR)/design.json
REVC_REVISION   ?= c

# The patched design that the layout starts from. Revision D makes its own
# design.json and file list (flow/revd.mk) and leaves the first empty.
REVC_SOURCE_DESIGN ?= $(REVB_DESIGN)
REVC_FILE_LIST     ?= $(REVB_FILE_LIST)

# Standard-cell area of revision C's own routed layout, as the utilization
# check counts it (run K1). At 48% the core rounds to 4,371 sites, and the
# die would lie 588 um2 over the specification's limit, so the outline is
# taken at 48.02%, which gives 4,370 sites and revision A's die.
REVC_CELL_AREA   ?= 526864
REVC_UTILIZATION ?= 0.4802

# Constraints that the stages read, and the layout SDC that the floorplan
# copies into place. Revision E names its own (flow/reve.mk).
REVC_CONSTRAINTS ?= $(CONSTRAINTS)
REVC_LAYOUT_SDC  ?= $(DCC_ROOT)/constraints/dcc_layout.sdc

# Hooks of a revision's own that the clock tree stage also reads. Revision E
# names its own (flow/reve.mk).
REVC_EXTRA_CTS_SCRIPTS ?=

# The routed repair's script. Revision E runs a script of its own.
REVC_ECO_SCRIPT ?= $(REVC_HOOKS)/eco.tcl

# -----------------------------------------------------------------------------
# Stage stamps
# -----------------------------------------------------------------------------

# As in flow.mk: a stage runs again only when the content of its inputs or
# of its own sections of the settings file changes.
revc_sections = awk -v titles='^\# ($(1))$$$$' \
    'prior ~ /^\# -+$$$$/ && /^\# [A-Z]/ { keep = ($$$$0 ~ titles) } keep && !/^\# -+$$$$/ { print } { prior = $$$$0 }' $(REVC_CONFIG)

define revc_stamp
$(REVC_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(REVC_STAMPS)
	@{ sha256sum $(2); $(if $(3),$(call revc_sections,$(3));) echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "revc $(1): inputs changed"; fi
endef

# -----------------------------------------------------------------------------
# Design, views and synthesis
# -----------------------------------------------------------------------------

# Revision B's patched design, with the layout settings of revision C.
REVC_SETTINGS = $(REVC_CONFIG:$(DCC_ROOT)/%=%)

ifneq ($(REVC_SOURCE_DESIGN),)
$(REVC_DESIGN): $(REVC_SOURCE_DESIGN)
	@mkdir -p $(REVC_DIR)
	sed -e 's:"flow/config.mk":"$(REVC_SETTINGS)":' $< > $@.partial
	@grep -q '"$(REVC_SETTINGS)"' $@.partial || { echo "revc: no flow settings in $<"; exit 1; }
	mv $@.partial $@
endif

REVC_VIEW_LIBS = $(SRAM_NAMES:%=$(REVC_WORK)/views/%_TT_1p8V_25C.lib)
REVC_VIEW_LEFS = $(SRAM_NAMES:%=$(REVC_WORK)/views/%.lef)

$(REVC_VIEW_LIBS) $(REVC_VIEW_LEFS) &: $(DCC_ROOT)/flow/macro_views.py
	$(PYTHON) $< --out $(REVC_WORK)/views \
	    --lib $(SRAM_NAMES:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib) \
	    --lef $(SRAM_NAMES:%=$(SRAM_DIR)/lef/%.lef)

# Revision A's synthesis rule on the patched file list, in a make of its
# own. The netlist is remade only when the content of its inputs changes.
# A revision that synthesizes by a rule of its own sets REVC_NETLIST_RULE
# to no.
REVC_NETLIST_RULE ?= yes

ifneq ($(SYNTH_DIR),$(REVC_SYNTH_DIR))
ifeq ($(REVC_NETLIST_RULE),yes)
$(REVC_NETLIST): $(REVC_DESIGN) FORCE
	@$(MAKE) --no-print-directory -C $(DCC_ROOT) -f Makefile DCC_FILE_LIST=$(REVC_FILE_LIST) \
	    SYNTH_DIR=$(REVC_SYNTH_DIR) FLOW_WORK=$(REVC_SYNTH_DIR)/work synth
endif
endif

.PHONY: revc-design revc-synth
revc-design: $(REVC_DESIGN)
revc-synth: $(REVC_NETLIST)

# The platform as the flow reads it, with revision C's wire values.
REVC_PLATFORM = $(REVC_WORK)/platform

$(REVC_PLATFORM)/setRC.tcl: $(REVC_HOOKS)/set_rc.tcl
	rm -rf $(REVC_PLATFORM)
	mkdir -p $(REVC_WORK)
	cp -rL $(FLOW_HOME)/platforms/sky130hd $(REVC_PLATFORM)
	cp $< $@

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

REVC_OUTLINE ?= $(REVC_WORK)/outline.mk

$(eval $(call revc_stamp,outline,$(REVC_NETLIST) $(REVC_VIEW_LEFS) $(DCC_ROOT)/flow/outline.py,,\
    $(REVC_CELL_AREA) $(REVC_UTILIZATION) $(DCC_ASPECT) $(DCC_DIE_MARGIN)))

$(REVC_WORK)/outline.mk: $(REVC_STAMPS)/outline.sum
	$(PYTHON) $(DCC_ROOT)/flow/outline.py --netlist $(REVC_NETLIST) --lef $(REVC_VIEW_LEFS) \
	    --cell-area $(REVC_CELL_AREA) --utilization $(REVC_UTILIZATION) \
	    --aspect $(DCC_ASPECT) --margin $(DCC_DIE_MARGIN) > $@.partial
	mv $@.partial $@

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

REVC_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(REVC_CONFIG) WORK_HOME=$(REVC_WORK) DCC_BUILD=$(REVC_WORK) \
            OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(DCC_THREADS) \
            -o $(REVC_RESULTS)/1_2_yosys.v -o $(REVC_RESULTS)/1_2_yosys.sdc

REVC_FLOORPLAN_SCRIPTS = $(addprefix $(DCC_ROOT)/flow/, macros.tcl macro_place.tcl after_macro_place.tcl \
                           keepouts.tcl pins.tcl tapcell.tcl pdn.tcl pdn_bars.tcl pdn_thin.tcl scan_replace.tcl)
REVC_PLACE_SCRIPTS     = $(addprefix $(DCC_ROOT)/flow/, macros.tcl strip_density.tcl scan_stitch.tcl \
                           after_resize.tcl padding.tcl) \
                         $(addprefix $(REVC_HOOKS)/, global_place_done.tcl spares.tcl scan_enable.tcl clusters.tcl)
REVC_CTS_SCRIPTS       = $(addprefix $(DCC_ROOT)/flow/, macros.tcl padding.tcl clock_report.tcl) \
                         $(addprefix $(REVC_HOOKS)/, clock_tree.tcl after_clock_tree.tcl sram_port_buffers.tcl) \
                         $(DCC_TOOLS)/tree.tcl $(REVC_EXTRA_CTS_SCRIPTS)
REVC_GRT_SCRIPTS       = $(addprefix $(DCC_ROOT)/flow/, padding.tcl before_global_route.tcl after_global_route.tcl) \
                         $(DCC_TOOLS)/routing.tcl
REVC_ECO_SCRIPTS       = $(addprefix $(DCC_ROOT)/flow/, padding.tcl macros.tcl clock_report.tcl) \
                         $(REVC_ECO_SCRIPT) $(REVC_HOOKS)/extract.tcl $(DCC_TOOLS)/tree.tcl
REVC_FINAL_SCRIPTS     = $(addprefix $(DCC_ROOT)/flow/, final_figures.tcl clock_report.tcl macros.tcl)

$(eval $(call revc_stamp,floorplan,$(REVC_NETLIST) $(REVC_OUTLINE) $(REVC_PLATFORM)/setRC.tcl $(REVC_FLOORPLAN_SCRIPTS) \
    $(REVC_CONSTRAINTS) $(REVC_VIEW_LIBS) $(REVC_VIEW_LEFS),Design|Libraries and views|Constraints|Floorplan|Power grid|Scan|Routing layers))

$(REVC_RESULTS)/2_floorplan.odb: $(REVC_STAMPS)/floorplan.sum
	rm -f $(REVC_RESULTS)/1_* $(REVC_RESULTS)/2_* $(REVC_RESULTS)/3_* $(REVC_STAMPS)/place.sum
	mkdir -p $(REVC_RESULTS)
	cp $(REVC_NETLIST) $(REVC_RESULTS)/1_2_yosys.v
	cp $(REVC_LAYOUT_SDC) $(REVC_RESULTS)/1_2_yosys.sdc
	$(REVC_ORFS) floorplan

$(eval $(call revc_stamp,place,$(REVC_RESULTS)/2_floorplan.odb $(REVC_PLACE_SCRIPTS),Placement|Legalization))

$(REVC_RESULTS)/3_place.odb: $(REVC_STAMPS)/place.sum
	rm -f $(REVC_RESULTS)/3_*
	$(REVC_ORFS) place

$(REVC_RESULTS)/3_place.def: $(REVC_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT) $(FLOW_HOME)/scripts/write_def.tcl

$(eval $(call revc_stamp,cts,$(REVC_RESULTS)/3_place.odb $(REVC_CTS_SCRIPTS) $(REVC_CONSTRAINTS),Clock tree))

$(REVC_RESULTS)/4_cts.odb: $(REVC_STAMPS)/cts.sum
	$(REVC_ORFS) do-cts

$(eval $(call revc_stamp,global_route,$(REVC_RESULTS)/4_cts.odb $(REVC_GRT_SCRIPTS),Routing layers|Global route))

$(REVC_RESULTS)/5_1_grt.odb: $(REVC_STAMPS)/global_route.sum
	$(REVC_ORFS) do-5_1_grt

$(eval $(call revc_stamp,route,$(REVC_RESULTS)/5_1_grt.odb,Detailed route and finishing))

$(REVC_RESULTS)/5_3_fillcell.odb: $(REVC_STAMPS)/route.sum
	$(REVC_ORFS) do-5_2_route do-5_3_fillcell

$(eval $(call revc_stamp,eco,$(REVC_RESULTS)/5_3_fillcell.odb $(REVC_ECO_SCRIPTS) $(REVC_CONSTRAINTS),ECO on the routed design))

$(REVC_RESULTS)/5_route.odb: $(REVC_STAMPS)/eco.sum
	rm -f $(REVC_RESULTS)/5_4_eco.odb
	$(REVC_ORFS) run RUN_SCRIPT=$(REVC_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco
	test -f $(REVC_RESULTS)/5_4_eco.odb
	cp $(REVC_RESULTS)/5_4_eco.odb $@
	$(REVC_ORFS) do-5_route.sdc

$(eval $(call revc_stamp,final,$(REVC_RESULTS)/5_route.odb $(REVC_FINAL_SCRIPTS),Detailed route and finishing))

$(REVC_RESULTS)/6_final.def: $(REVC_STAMPS)/final.sum
	$(REVC_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

REVC_STREAM_TECH = $(REVC_WORK)/views/sky130hd.lyt

$(REVC_STREAM_TECH): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	@mkdir -p $(dir $@)
	sed "s|layer_map('areaid|layer_map($(FILL_LAYERS)'areaid|" $< > $@
	@grep -q "met5.FILL : 59/28" $@ || { echo "$@: fill layers not mapped"; exit 1; }

$(eval $(call revc_stamp,gds,$(REVC_RESULTS)/6_final.def $(REVC_STREAM_TECH),Libraries and views))

$(REVC_RESULTS)/6_final.gds: $(REVC_STAMPS)/gds.sum
	$(REVC_ORFS) KLAYOUT_TECH_FILE=$(REVC_STREAM_TECH) do-gds

$(REVC_FINAL_DIR)/dcc.def: $(REVC_RESULTS)/6_final.def
	@mkdir -p $(REVC_FINAL_DIR)
	cp $< $@

$(REVC_FINAL_DIR)/dcc.gds: $(REVC_RESULTS)/6_final.gds $(DCC_ROOT)/flow/finish_gds.py
	@mkdir -p $(REVC_FINAL_DIR)
	$(KLAYOUT_PYTHON) $(DCC_ROOT)/flow/finish_gds.py --top dcc $< $@

$(REVC_FINAL_DIR)/dcc.png: $(REVC_FINAL_DIR)/dcc.def $(REVC_VIEW_LEFS) $(DCC_ROOT)/flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_LEFS="$(REVC_VIEW_LEFS)" \
	    IMAGE_FILE=$@ IMAGE_RESOLUTION=2.0 \
	    $(OPENROAD) -no_splash -exit $(DCC_ROOT)/flow/image.tcl

# The floorplan and scan rules on the placed layout, with revision C's
# settings, for the landing check.
.PHONY: revc-check-floorplan
revc-check-floorplan: $(REVC_RESULTS)/3_place.def $(REVC_VIEW_LEFS)
	$(OPENROAD) -no_splash -exit -python $(DCC_ROOT)/scripts/check_floorplan.py \
	    --config $(REVC_CONFIG) --lef $(REVC_VIEW_LEFS) --def $(REVC_RESULTS)/3_place.def

# The early sign-off of the placed layout, for the landing check.
.PHONY: revc-early
revc-early: $(REVC_RESULTS)/3_place.def $(REVC_DESIGN)
	$(SIGNOFF) run $(REVC_SIGNOFF_CONFIG) --early $(REVC_RESULTS)/3_place.def --out $(REVC_WORK)/early

.PHONY: revc-floorplan revc-place revc-cts revc-global-route revc-route revc-eco revc-final revc-image
revc-floorplan:     $(REVC_RESULTS)/2_floorplan.odb
revc-place:         $(REVC_RESULTS)/3_place.def
revc-cts:           $(REVC_RESULTS)/4_cts.odb
revc-global-route:  $(REVC_RESULTS)/5_1_grt.odb
revc-route:         $(REVC_RESULTS)/5_3_fillcell.odb
revc-eco:           $(REVC_RESULTS)/5_route.odb
revc-final:         $(REVC_FINAL_DIR)/dcc.def $(REVC_FINAL_DIR)/dcc.gds
revc-image:         $(REVC_FINAL_DIR)/dcc.png

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The routed netlist of revision C against revision B's RTL.
REVC_EQUIVALENCE_BUDGET ?= 900
REVC_ROUTED_NETLIST      = $(REVC_RESULTS)/6_final.v
REVC_PROVE = cd $(DCC_ROOT) && $(PYTHON) $(DCC_TOOLS)/equivalence.py \
             --libs $(SLOW_LIB) $(REVC_VIEW_LIBS) --stages $(REVC_SYNTH_DIR)/reports/stages \
             --design $(REVC_DESIGN) --signoff $(DCC_ROOT)/$(REVC_SIGNOFF_CONFIG) \
             --threads $(DCC_THREADS) --budget $(REVC_EQUIVALENCE_BUDGET) \
             --synthesis-exe $(SYNTHESIS_EXE) --equivalence-exe $(EQUIVALENCE_EXE)

.PHONY: revc-equivalence
revc-equivalence: $(REVC_RESULTS)/6_final.def $(REVC_DESIGN)
	$(REVC_PROVE) --sources $(REVC_FILE_LIST) --netlist $(REVC_ROUTED_NETLIST) --work $(REVC_DIR)/equivalence

# The placed netlist, with its scan chains, for the landing check. The scan
# ports and their hold values come from the sign-off configuration.
REVC_PLACED_NETLIST = $(REVC_RESULTS)/3_place.v

$(REVC_PLACED_NETLIST): $(REVC_RESULTS)/3_place.odb
	ODB_FILE=$< VERILOG_FILE=$@.partial $(LAYOUT) $(FLOW_HOME)/scripts/write_verilog.tcl
	mv $@.partial $@

.PHONY: revc-place-equivalence
revc-place-equivalence: $(REVC_PLACED_NETLIST) $(REVC_DESIGN) $(REVC_VIEW_LIBS)
	$(REVC_PROVE) --sources $(REVC_FILE_LIST) --netlist $(REVC_PLACED_NETLIST) --work $(REVC_DIR)/equivalence_placed

# The wrong netlist is the synthesized one with the outputs of u_round_tie
# swapped, which turns revision B's template rounding off. The proof must
# not pass on it. As for revision B, no answer within the budget counts as
# refused, and only the equivalent verdict fails the self-test.
REVC_WRONG_NETLIST = $(REVC_DIR)/wrong_round_tie.v
REVC_WRONG_LOG     = $(REVC_DIR)/equivalence_selftest.log

.PHONY: revc-equivalence-selftest
revc-equivalence-selftest: $(REVC_NETLIST) $(REVC_DESIGN) $(REVC_VIEW_LIBS)
	sed -e '/ u_round_tie (/,/);/{s/\.HI(/.SWAP(/;s/\.LO(/.HI(/;s/\.SWAP(/.LO(/}' $(REVC_NETLIST) > $(REVC_WRONG_NETLIST)
	@! cmp -s $(REVC_NETLIST) $(REVC_WRONG_NETLIST) || { echo "revc-equivalence-selftest: u_round_tie not found"; exit 1; }
	@if $(REVC_PROVE) --sources $(REVC_FILE_LIST) --netlist $(REVC_WRONG_NETLIST) \
	    --work $(REVC_DIR)/equivalence_selftest > $(REVC_WRONG_LOG) 2>&1; then \
	    cat $(REVC_WRONG_LOG); echo "revc-equivalence-selftest: the proof passed the netlist without rounding"; exit 1; \
	fi
	@grep -E "^  (verdict|wall time) |^equivalence: " $(REVC_WRONG_LOG)
	@grep -q "^  verdict  " $(REVC_WRONG_LOG) && ! grep -q "^  verdict  *EQUIVALENT " $(REVC_WRONG_LOG) || \
	    { echo "revc-equivalence-selftest: no verdict on the wrong netlist"; exit 1; }
	@echo "revc-equivalence-selftest: the proof refused the netlist without rounding, as it must"

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

# Revision A's checks on revision C's DEF, netlist and RTL. The clock check
# reads the parasitics that the routed-design repair extracted, before fill.
REVC_CHECKS_WORK    ?= $(DCC_ROOT)/build/checks_c
REVC_OWN_CHECK_ARGS  = CHECKS_WORK=$(REVC_CHECKS_WORK) CHECKS_RESULTS=$(REVC_RESULTS) \
                       CHECKS_LOGS=$(REVC_LOGS) CHECKS_VIEWS=$(REVC_WORK)/views \
                       UTILIZATION_DEF=$(REVC_FINAL_DIR)/dcc.def SPARES_DEF=$(REVC_FINAL_DIR)/dcc.def \
                       SCAN_DEF=$(REVC_FINAL_DIR)/dcc.def SKEW_DEF=$(REVC_FINAL_DIR)/dcc.def \
                       SKEW_SPEF_SLOW=$(REVC_RESULTS)/5_4_eco_after_slow.spef \
                       SKEW_SPEF_FAST=$(REVC_RESULTS)/5_4_eco_after_fast.spef \
                       RESET_RTL=$(REVC_FILE_LIST) RESET_NETLIST=$(REVC_RESULTS)/6_final.v

# Worst path of each group on the sign-off run's parasitics, for the record.
.PHONY: revc-path-groups
revc-path-groups:
	$(MAKE) --no-print-directory CHECKS_WORK=$(REVC_CHECKS_WORK) CHECKS_VIEWS=$(REVC_WORK)/views \
	    PATHS_DEF=$(REVC_FINAL_DIR)/dcc.def PATHS_SPEF_DIR=$(REVC_SIGNOFF_DIR)/parasitics path-groups

# Registers by clock domain and unit on the routed layout, for the record,
# and the report's failure on a DEF cut short.
.PHONY: revc-placement-report revc-placement-report-selftest
revc-placement-report: revc-final
	@mkdir -p $(REVC_CHECKS_WORK)
	$(PYTHON) $(DCC_ROOT)/scripts/placement_report.py --def $(REVC_FINAL_DIR)/dcc.def --gates \
	    --out $(REVC_CHECKS_WORK)/placement_report.txt
	@sed -n '/^Registers by clock domain/,/^Registers by unit/p' $(REVC_CHECKS_WORK)/placement_report.txt

revc-placement-report-selftest:
	$(call expect_failure,placement_report,$(PYTHON) $(DCC_ROOT)/scripts/placement_report.py \
	    --def $(BAD_BLOCK) --selftest,$(REVC_CHECKS_WORK)/selftest/placement_report.log,ends inside)

.PHONY: revc-own-checks revc-cell-kinds
revc-own-checks: revc-final revc-design
	$(MAKE) --no-print-directory -k $(REVC_OWN_CHECK_ARGS) check-utilization check-spares check-skew \
	    check-scan check-reset-sim checks-selftest revc-placement-report-selftest

revc-cell-kinds: revc-final
	$(PYTHON) $(DCC_ROOT)/scripts/cell_kinds.py $(REVC_FINAL_DIR)/dcc.def $(REVC_NETLIST)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Every part runs to the end, and the target fails if any part failed.
REVC_SIGNOFF_CONFIG ?= signoff/dcc_revc.toml
REVC_SIGNOFF_DIR    ?= $(DCC_ROOT)/build/signoff/dcc_revc
REVC_SIGNOFF_ARGS   ?=

.PHONY: revc-signoff
revc-signoff: revc-final revc-image revc-design
	@status=0; \
	$(SIGNOFF) run $(REVC_SIGNOFF_CONFIG) -j $(DCC_THREADS) $(REVC_SIGNOFF_ARGS) --out $(REVC_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory revc-equivalence || status=1; \
	$(MAKE) --no-print-directory revc-own-checks || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# Revision C's views, made as revision A's are by flow/handoff.mk, from the
# same scripts, into build/handoff/rev_c. Revision C has no respin script.
REVC_HANDOFF_OUT   ?= $(HANDOFF_ROOT)/rev_c
REVC_HANDOFF_WORK  ?= $(HANDOFF_ROOT)/work/rev_c
REVC_HANDOFF_DEF    = $(REVC_FINAL_DIR)/dcc.def
REVC_HANDOFF_GDS    = $(REVC_FINAL_DIR)/dcc.gds
REVC_HANDOFF_STAMP  = $(REVC_HANDOFF_WORK)/inputs.sum
REVC_HANDOFF_SDC    = $(REVC_HANDOFF_WORK)/view_func.sdc
REVC_CUT_RESISTANCE = $(shell sed -n 's/^export DCC_CUT_RESISTANCE *= *//p' $(REVC_CONFIG))

# Constraints and SDC script of the views. Revision E writes its SDC from
# constraints/reve by a script of its own (flow/reve.mk).
REVC_HANDOFF_CONSTRAINTS ?= $(REVC_CONSTRAINTS)
REVC_HANDOFF_SDC_SCRIPT  ?= $(DCC_ROOT)/scripts/handoff_sdc.py
REVC_HANDOFF_SDC_OPTIONS ?=
REVC_HANDOFF_SCRIPTS     ?= $(HANDOFF_SCRIPTS)

$(REVC_HANDOFF_STAMP): FORCE
	@mkdir -p $(REVC_HANDOFF_WORK)
	@for file in $(REVC_HANDOFF_DEF) $(REVC_HANDOFF_GDS) $(REVC_VIEW_LEFS) $(REVC_VIEW_LIBS); do \
	    test -s $$file || { echo "handoff: FAIL (no file $$file)"; exit 1; }; \
	done
	@{ sha256sum $(REVC_HANDOFF_DEF) $(REVC_HANDOFF_GDS) $(REVC_VIEW_LEFS) $(REVC_VIEW_LIBS) \
	    $(REVC_HANDOFF_SCRIPTS) $(REVC_HANDOFF_CONSTRAINTS); echo '$(REVC_CUT_RESISTANCE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: revision $(REVC_REVISION) inputs changed"; fi

$(REVC_HANDOFF_SDC): $(REVC_HANDOFF_STAMP)
	$(PYTHON) $(REVC_HANDOFF_SDC_SCRIPT) --mode func --root $(DCC_ROOT) $(REVC_HANDOFF_SDC_OPTIONS) \
	    --revision $(REVC_REVISION) --no-clock-drivers --out $@

# Each corner in a session of its own, as for revision A.
define revc_handoff_corner
$(REVC_HANDOFF_OUT)/dcc_$(1).lib $(REVC_HANDOFF_OUT)/dcc_$(1).spef $(REVC_HANDOFF_WORK)/clock_pins_$(1).txt \
$(REVC_HANDOFF_WORK)/clocks_$(1).txt $(if $(2),$(REVC_HANDOFF_OUT)/dcc.lef $(REVC_HANDOFF_OUT)/dcc.v) &: \
        $(REVC_HANDOFF_STAMP) $(REVC_HANDOFF_SDC)
	@mkdir -p $(REVC_HANDOFF_OUT) $(REVC_HANDOFF_WORK)
	HANDOFF_CORNER=$(1) \
	HANDOFF_LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(REVC_VIEW_LIBS)" \
	HANDOFF_LEFS="$(REVC_VIEW_LEFS)" \
	HANDOFF_DEF=$(REVC_HANDOFF_DEF) \
	HANDOFF_SDC=$(REVC_HANDOFF_SDC) \
	HANDOFF_RULES=$(RULES_$(1)) \
	HANDOFF_CUT_RESISTANCE="$(REVC_CUT_RESISTANCE)" \
	HANDOFF_VIEWS=$(REVC_HANDOFF_OUT) \
	HANDOFF_WORK=$(REVC_HANDOFF_WORK) \
	HANDOFF_ABSTRACT=$(if $(2),1,0) \
	$(LAYOUT) $(DCC_ROOT)/flow/handoff.tcl > $(REVC_HANDOFF_WORK)/views_$(1).log 2>&1 \
	    || { tail -20 $(REVC_HANDOFF_WORK)/views_$(1).log; exit 1; }
	@grep -h "FAIL" $(REVC_HANDOFF_WORK)/views_$(1).log && exit 1 || true
	test -s $(REVC_HANDOFF_OUT)/dcc_$(1).lib
	test -s $(REVC_HANDOFF_OUT)/dcc_$(1).spef
endef

$(eval $(call revc_handoff_corner,ss_100C_1v60,abstract))
$(eval $(call revc_handoff_corner,tt_025C_1v80,))
$(eval $(call revc_handoff_corner,ff_n40C_1v95,))

$(REVC_HANDOFF_WORK)/references.txt $(REVC_HANDOFF_OUT)/clocks.rst &: \
        $(HANDOFF_CORNERS:%=$(REVC_HANDOFF_WORK)/clock_pins_%.txt)
	$(PYTHON) $(DCC_ROOT)/scripts/handoff_clocks.py --work $(REVC_HANDOFF_WORK) --corners $(HANDOFF_CORNERS) \
	    --references $(REVC_HANDOFF_WORK)/references.txt --table $(REVC_HANDOFF_OUT)/clocks.rst

$(REVC_HANDOFF_OUT)/dcc_func.sdc $(REVC_HANDOFF_OUT)/dcc_shift.sdc: $(REVC_HANDOFF_OUT)/dcc_%.sdc: \
        $(REVC_HANDOFF_WORK)/references.txt $(REVC_HANDOFF_STAMP)
	$(PYTHON) $(REVC_HANDOFF_SDC_SCRIPT) --mode $* --root $(DCC_ROOT) $(REVC_HANDOFF_SDC_OPTIONS) \
	    --revision $(REVC_REVISION) --references $< --out $@

$(REVC_HANDOFF_OUT)/dcc.gds: $(REVC_HANDOFF_STAMP)
	@mkdir -p $(REVC_HANDOFF_OUT)
	cp $(REVC_HANDOFF_GDS) $@

$(REVC_HANDOFF_OUT)/pins.txt: $(REVC_HANDOFF_STAMP) $(DCC_ROOT)/scripts/handoff_pins.py
	@mkdir -p $(REVC_HANDOFF_OUT)
	$(PYTHON) $(DCC_ROOT)/scripts/handoff_pins.py --def $(REVC_HANDOFF_DEF) --out $@

$(REVC_HANDOFF_OUT)/spares.txt: $(REVC_HANDOFF_STAMP) $(DCC_ROOT)/scripts/handoff_spares.py
	@mkdir -p $(REVC_HANDOFF_OUT)
	$(PYTHON) $(DCC_ROOT)/scripts/handoff_spares.py --def $(REVC_HANDOFF_DEF) \
	    --lef $(HANDOFF_TECH_LEFS) $(REVC_VIEW_LEFS) --out $@

REVC_HANDOFF_VIEWS = $(REVC_HANDOFF_OUT)/dcc.gds $(REVC_HANDOFF_OUT)/dcc.lef $(REVC_HANDOFF_OUT)/dcc.v \
                     $(HANDOFF_CORNERS:%=$(REVC_HANDOFF_OUT)/dcc_%.lib) \
                     $(HANDOFF_CORNERS:%=$(REVC_HANDOFF_OUT)/dcc_%.spef) \
                     $(REVC_HANDOFF_OUT)/dcc_func.sdc $(REVC_HANDOFF_OUT)/dcc_shift.sdc \
                     $(REVC_HANDOFF_OUT)/clocks.rst $(REVC_HANDOFF_OUT)/pins.txt $(REVC_HANDOFF_OUT)/spares.txt

REVC_HANDOFF_CHECK = $(PYTHON) $(DCC_ROOT)/scripts/handoff_check.py --router "$(LAYOUT)" \
                     --corners $(HANDOFF_CORNERS) \
                     --cell-libs $(HANDOFF_CORNERS:%=$(SC_LIB_DIR)/sky130_fd_sc_hd__%.lib) \
                     --macro-libs $(REVC_VIEW_LIBS) --lefs $(HANDOFF_TECH_LEFS) $(REVC_VIEW_LEFS)

$(REVC_HANDOFF_WORK)/check.log: $(REVC_HANDOFF_VIEWS) $(DCC_ROOT)/scripts/handoff_check.py
	$(REVC_HANDOFF_CHECK) --views $(REVC_HANDOFF_OUT) --work $(REVC_HANDOFF_WORK)/check > $@.partial 2>&1; \
	    status=$$?; cat $@.partial; test $$status -eq 0 || exit 1
	mv $@.partial $@

REVC_HANDOFF_SOURCES ?= constraints flow/revc flow/revc.mk flow/handoff.tcl flow/handoff_clocks.tcl \
                       scripts/handoff_sdc.py scripts/handoff_clocks.py scripts/handoff_pins.py \
                       scripts/handoff_spares.py
$(REVC_HANDOFF_OUT)/MANIFEST: $(REVC_HANDOFF_WORK)/check.log
	{ echo "revision   $(REVC_REVISION)"; \
	  echo "commit     $$(cd $(DCC_ROOT) && git rev-parse --short HEAD)$$(cd $(DCC_ROOT) && git diff --quiet HEAD -- $(REVC_HANDOFF_SOURCES) || echo ' (with local changes)')"; \
	  echo "layout     $$(sha256sum $(REVC_HANDOFF_DEF))"; \
	  echo "           $$(sha256sum $(REVC_HANDOFF_GDS))"; \
	  echo; cd $(REVC_HANDOFF_OUT) && find . -type f ! -name MANIFEST | sort | xargs sha256sum; } > $@

.PHONY: revc-handoff
revc-handoff: $(REVC_HANDOFF_OUT)/MANIFEST

# make handoff-all writes revision C's views too.
handoff-all: revc-handoff
