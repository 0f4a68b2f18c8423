# =============================================================================
# flow.mk : synthesis, floorplan and placement rules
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

$(SYNTH_NETLIST): $(DCC_FILE_LIST) $(SYNTH_SOURCES) $(VIEW_LIBS) $(wildcard $(DCC_ROOT)/constraints/*.sdc) \
                  $(DCC_TOOLS)/synthesize.tcl
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=dcc \
	SYNTH_FILE_LIST=$(DCC_FILE_LIST) \
	SYNTH_LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEW_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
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

# Cell area of the final layout. The full netlist placed at 520,000 um2 (taps,
# spares and repair included) in an outline sized for 525,000, and the tree and
# hold repair are taken to add 4%. The outline is set again from measured area
# once the RTL is frozen.
DCC_CELL_AREA   ?= 541000
DCC_UTILIZATION ?= 0.48
DCC_ASPECT      ?= 1.6
DCC_DIE_MARGIN  ?= 10

$(FLOW_WORK)/outline.mk: $(SYNTH_NETLIST) $(VIEW_LEFS) $(DCC_ROOT)/flow/outline.py $(DCC_ROOT)/flow/flow.mk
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

FLOORPLAN_SCRIPTS = $(addprefix $(DCC_ROOT)/flow/, config.mk macros.tcl macro_place.tcl \
                      after_macro_place.tcl keepouts.tcl pins.tcl tapcell.tcl pdn.tcl pdn_bars.tcl \
                      scan_replace.tcl)
PLACE_SCRIPTS     = $(addprefix $(DCC_ROOT)/flow/, after_global_place.tcl spares.tcl scan_stitch.tcl \
                      after_resize.tcl padding.tcl)

$(ORFS_RESULTS)/2_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_WORK)/outline.mk $(FLOORPLAN_SCRIPTS) \
                                 $(wildcard $(DCC_ROOT)/constraints/*.sdc) $(VIEW_LIBS) $(VIEW_LEFS)
	rm -f $(ORFS_RESULTS)/1_* $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_*
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(DCC_ROOT)/constraints/dcc_layout.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

$(ORFS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) place

$(PLACED_DEF): $(ORFS_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT) $(FLOW_HOME)/scripts/write_def.tcl

.PHONY: floorplan place
floorplan: $(ORFS_RESULTS)/2_floorplan.odb
place: $(PLACED_DEF)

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
