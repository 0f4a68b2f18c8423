# =============================================================================
# flow.mk : synthesis and layout rules, stage by stage
# =============================================================================

DCC_ROOT       ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DCC_FILE_LIST  ?= $(DCC_ROOT)/rtl/files.f
SYNTH_DIR      ?= $(DCC_ROOT)/build/dcc/synth
FLOW_WORK      ?= $(DCC_ROOT)/build/flow
SIGNOFF_CONFIG ?= signoff/dcc.toml

PYTHON         ?= python3
OPENROAD       ?= openroad

SYNTH_NETLIST   = $(SYNTH_DIR)/dcc.v
ORFS_RESULTS    = $(FLOW_WORK)/results/sky130hd/dcc/base
PLACED_DEF      = $(ORFS_RESULTS)/3_place.def
FINAL_DIR       = $(DCC_ROOT)/build/dcc/final

# -----------------------------------------------------------------------------
# Stage stamps
# -----------------------------------------------------------------------------

# A stage runs again only when the content of what it reads has changed: the
# result it starts from, its scripts and its own sections of config.mk. Each
# stamp holds their checksums and is rewritten only when these differ, so an
# edit restarts the flow at the first stage that reads it.
STAMPS = $(FLOW_WORK)/stamps
CONFIG = $(DCC_ROOT)/flow/config.mk

# The lines of config.mk under the section titles given, as a regexp. The
# dollars are doubled twice, as the text passes through eval.
config_sections = awk -v titles='^\# ($(1))$$$$' \
    'prior ~ /^\# -+$$$$/ && /^\# [A-Z]/ { keep = ($$$$0 ~ titles) } keep && !/^\# -+$$$$/ { print } { prior = $$$$0 }' $(CONFIG)

# $(1) stage, $(2) files it reads, $(3) config.mk sections, $(4) other settings
define stage_stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); $(if $(3),$(call config_sections,$(3));) echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Run-time SRAM views
# -----------------------------------------------------------------------------

SRAM_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
VIEW_LIBS  = $(SRAM_NAMES:%=$(FLOW_WORK)/views/%_TT_1p8V_25C.lib)
VIEW_LEFS  = $(SRAM_NAMES:%=$(FLOW_WORK)/views/%.lef)

$(VIEW_LIBS) $(VIEW_LEFS) &: $(DCC_ROOT)/flow/macro_views.py
	$(PYTHON) $< --out $(FLOW_WORK)/views \
	    --lib $(SRAM_NAMES:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib) \
	    --lef $(SRAM_NAMES:%=$(SRAM_DIR)/lef/%.lef)

.PHONY: views
views: $(VIEW_LIBS) $(VIEW_LEFS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SC_LIB_DIR     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
TECH_LEF       = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SYNTH_SOURCES  = $(shell sed -e 's://.*::' -e 's:\#.*::' $(DCC_FILE_LIST) 2>/dev/null | tr ' ' '\n' | grep -v '^[+-]')
SYNTH_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# Revision B wires the correlator's lost-lock pulse and the STATUS clear
# strobe to a spare set. Nothing reads them in revision A, so synthesis is
# told to keep both registers.
SYNTH_KEEP_REGISTERS = u_correlator.lost_lock u_registers.status_clear

$(eval $(call stage_stamp,synth,$(DCC_FILE_LIST) $(SYNTH_SOURCES) $(VIEW_LIBS) \
    $(wildcard $(DCC_ROOT)/constraints/*.sdc) $(DCC_TOOLS)/synthesize.tcl,,$(SYNTH_DONT_USE) $(SYNTH_KEEP_REGISTERS)))

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=dcc \
	SYNTH_FILE_LIST=$(DCC_FILE_LIST) \
	SYNTH_LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEW_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_KEEP_REGISTERS="$(SYNTH_KEEP_REGISTERS)" \
	SYNTH_SDC=constraints/dcc_func.sdc \
	SYNTH_THREADS=$(DCC_THREADS) \
	SYNTH_NETLIST=$@.partial \
	SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.partial $@
	@grep -m1 " cells$$" $(SYNTH_DIR)/reports/cell_usage.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Standard-cell area of the routed layout at RTL freeze, with taps, spares,
# clock and repair buffers, as the utilization check counts it.
DCC_CELL_AREA   ?= 526230
DCC_UTILIZATION ?= 0.48
DCC_ASPECT      ?= 1.6
DCC_DIE_MARGIN  ?= 10

$(eval $(call stage_stamp,outline,$(SYNTH_NETLIST) $(VIEW_LEFS) $(DCC_ROOT)/flow/outline.py,,\
    $(DCC_CELL_AREA) $(DCC_UTILIZATION) $(DCC_ASPECT) $(DCC_DIE_MARGIN)))

$(FLOW_WORK)/outline.mk: $(STAMPS)/outline.sum
	$(PYTHON) $(DCC_ROOT)/flow/outline.py --netlist $(SYNTH_NETLIST) --lef $(VIEW_LEFS) \
	    --cell-area $(DCC_CELL_AREA) --utilization $(DCC_UTILIZATION) \
	    --aspect $(DCC_ASPECT) --margin $(DCC_DIE_MARGIN) > $@.partial
	mv $@.partial $@

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------

# The flow's own synthesis step is passed over. The netlist and the layout
# constraints are copied into place, and -o keeps make from remaking them.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(DCC_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) DCC_BUILD=$(FLOW_WORK) \
       OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(DCC_THREADS) \
       -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

FLOORPLAN_SCRIPTS = $(addprefix $(DCC_ROOT)/flow/, keep_ties.tcl macros.tcl macro_place.tcl after_macro_place.tcl \
                      keepouts.tcl pins.tcl tapcell.tcl pdn.tcl pdn_bars.tcl pdn_thin.tcl scan_replace.tcl)
PLACE_SCRIPTS     = $(addprefix $(DCC_ROOT)/flow/, macros.tcl strip_density.tcl global_place_done.tcl after_global_place.tcl \
                      respin_registers.tcl spares.tcl scan_stitch.tcl after_resize.tcl padding.tcl)
CONSTRAINTS       = $(wildcard $(DCC_ROOT)/constraints/*.sdc)

$(eval $(call stage_stamp,floorplan,$(SYNTH_NETLIST) $(FLOW_WORK)/outline.mk $(FLOORPLAN_SCRIPTS) \
    $(CONSTRAINTS) $(VIEW_LIBS) $(VIEW_LEFS),Design|Libraries and views|Constraints|Floorplan|Power grid|Scan|Routing layers))

$(ORFS_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	rm -f $(ORFS_RESULTS)/1_* $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_*
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(DCC_ROOT)/constraints/dcc_layout.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

$(eval $(call stage_stamp,place,$(ORFS_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS),Placement|Legalization))

$(ORFS_RESULTS)/3_place.odb: $(STAMPS)/place.sum
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) place

$(PLACED_DEF): $(ORFS_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT) $(FLOW_HOME)/scripts/write_def.tcl

.PHONY: floorplan place
floorplan: $(ORFS_RESULTS)/2_floorplan.odb
place: $(PLACED_DEF)

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The hook after the tree reads the constraints again, so they are inputs too.
CTS_SCRIPTS = $(addprefix $(DCC_ROOT)/flow/, macros.tcl padding.tcl clock_tree.tcl after_clock_tree.tcl \
                clock_report.tcl) $(DCC_TOOLS)/tree.tcl

$(eval $(call stage_stamp,cts,$(ORFS_RESULTS)/3_place.odb $(CTS_SCRIPTS) $(CONSTRAINTS),Clock tree))

$(ORFS_RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) do-cts

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

GLOBAL_ROUTE_SCRIPTS = $(addprefix $(DCC_ROOT)/flow/, padding.tcl before_global_route.tcl after_global_route.tcl) \
                       $(DCC_TOOLS)/routing.tcl

$(eval $(call stage_stamp,global_route,$(ORFS_RESULTS)/4_cts.odb $(GLOBAL_ROUTE_SCRIPTS),Routing layers|Global route))

$(ORFS_RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.sum
	$(ORFS) do-5_1_grt

$(eval $(call stage_stamp,route,$(ORFS_RESULTS)/5_1_grt.odb,Detailed route and finishing))

$(ORFS_RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell

# The repair on extracted parasitics is a stage of its own, and its result
# takes the place of the routed database that the finishing steps read.
ECO_SCRIPTS = $(addprefix $(DCC_ROOT)/flow/, eco.tcl padding.tcl) $(DCC_TOOLS)/tree.tcl

$(eval $(call stage_stamp,eco,$(ORFS_RESULTS)/5_3_fillcell.odb $(ECO_SCRIPTS) $(CONSTRAINTS),ECO on the routed design))

$(ORFS_RESULTS)/5_route.odb: $(STAMPS)/eco.sum
	rm -f $(ORFS_RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(DCC_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(ORFS_RESULTS)/5_4_eco.odb
	cp $(ORFS_RESULTS)/5_4_eco.odb $@
	$(ORFS) do-5_route.sdc

.PHONY: cts global-route route eco
cts: $(ORFS_RESULTS)/4_cts.odb
global-route: $(ORFS_RESULTS)/5_1_grt.odb
route: $(ORFS_RESULTS)/5_3_fillcell.odb
eco: $(ORFS_RESULTS)/5_route.odb

# -----------------------------------------------------------------------------
# Final database, DEF and GDS
# -----------------------------------------------------------------------------

# The fill, the final report and the DEF are written by the router from the
# final database.
$(eval $(call stage_stamp,final,$(ORFS_RESULTS)/5_route.odb $(DCC_ROOT)/flow/final_figures.tcl \
    $(DCC_ROOT)/flow/clock_report.tcl $(DCC_ROOT)/flow/macros.tcl,Detailed route and finishing))

$(ORFS_RESULTS)/6_final.def: $(STAMPS)/final.sum
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# The platform's technology file streams metal fill to layers of its own
# choosing. The copy maps it to the kit's fill layers, datatype 28 on each
# metal's mask layer.
STREAM_TECH = $(FLOW_WORK)/views/sky130hd.lyt
FILL_LAYERS = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';

$(STREAM_TECH): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	@mkdir -p $(dir $@)
	sed "s|layer_map('areaid|layer_map($(FILL_LAYERS)'areaid|" $< > $@
	@grep -q "met5.FILL : 59/28" $@ || { echo "$@: fill layers not mapped"; exit 1; }

$(eval $(call stage_stamp,gds,$(ORFS_RESULTS)/6_final.def $(STREAM_TECH),Libraries and views))

$(ORFS_RESULTS)/6_final.gds: $(STAMPS)/gds.sum
	$(ORFS) KLAYOUT_TECH_FILE=$(STREAM_TECH) do-gds

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FINAL_DIR)/dcc.def: $(ORFS_RESULTS)/6_final.def
	@mkdir -p $(FINAL_DIR)
	cp $< $@

$(FINAL_DIR)/dcc.gds: $(ORFS_RESULTS)/6_final.gds $(DCC_ROOT)/flow/finish_gds.py
	@mkdir -p $(FINAL_DIR)
	$(KLAYOUT_PYTHON) $(DCC_ROOT)/flow/finish_gds.py --top dcc $< $@

$(FINAL_DIR)/dcc.png: $(FINAL_DIR)/dcc.def $(VIEW_LEFS) $(DCC_ROOT)/flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_LEFS="$(VIEW_LEFS)" \
	    IMAGE_FILE=$@ IMAGE_RESOLUTION=2.0 \
	    $(OPENROAD) -no_splash -exit $(DCC_ROOT)/flow/image.tcl

.PHONY: final layout-image
final: $(FINAL_DIR)/dcc.def $(FINAL_DIR)/dcc.gds
layout-image: $(FINAL_DIR)/dcc.png

# -----------------------------------------------------------------------------
# Checks on the placed design
# -----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-fails early mode-timing trial-route place-image
CHECK_FLOORPLAN = $(OPENROAD) -no_splash -exit -python $(DCC_ROOT)/scripts/check_floorplan.py \
                  --config $(DCC_ROOT)/flow/config.mk --lef $(VIEW_LEFS)

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF)

# The rule check must fail on a layout that breaks its rules. The bad input
# is the placed DEF with the template macro turned upright and adc_valid
# moved to the east edge.
BAD_DEF = $(FLOW_WORK)/bad_floorplan.def

$(BAD_DEF): $(PLACED_DEF) $(DCC_ROOT)/tests/cases/bad_floorplan.py
	$(PYTHON) $(DCC_ROOT)/tests/cases/bad_floorplan.py $< $@

check-floorplan-fails: $(BAD_DEF)
	@if $(CHECK_FLOORPLAN) --def $(BAD_DEF); then \
	    echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
	    echo "check_floorplan.py failed the bad floorplan, as it must"; \
	fi

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(FLOW_WORK)/early

mode-timing: $(ORFS_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(DCC_ROOT)/flow/mode_timing.tcl RUN_LOG_NAME_STEM=timing_func DCC_MODE=func
	$(ORFS) run RUN_SCRIPT=$(DCC_ROOT)/flow/mode_timing.tcl RUN_LOG_NAME_STEM=timing_shift DCC_MODE=shift

trial-route: $(ORFS_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(DCC_ROOT)/flow/trial_route.tcl RUN_LOG_NAME_STEM=trial_route

place-image: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACED_DEF) IMAGE_LEFS="$(VIEW_LEFS)" \
	    IMAGE_FILE=$(FLOW_WORK)/place.png IMAGE_RESOLUTION=2.0 \
	    $(OPENROAD) -no_splash -exit $(DCC_ROOT)/flow/image.tcl
