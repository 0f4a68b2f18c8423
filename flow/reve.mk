# =============================================================================
# reve.mk : revision E design copy, synthesis, layout and checks
# =============================================================================

# Revision E is revision D's design at a core_clk period of 10.0 ns, with
# patches of its own, laid out by revision C's rules with settings under
# flow/reve and a build folder of its own.
# A trial can take a folder of its own under build/ (REVE_DIR).
REVE_DIR      ?= $(DCC_ROOT)/build/dcc_e
REVE_FOLDER    = $(REVE_DIR:$(DCC_ROOT)/%=%)
REVE_STAGING   = $(REVE_DIR)/staging
REVE_DESIGN    = $(REVE_DIR)/design.json
REVE_FILE_LIST = $(REVE_DIR)/rtl/files.f
REVE_CONFIG    = $(DCC_ROOT)/flow/reve/config.mk
REVE_WORK      = $(REVE_DIR)/flow
REVE_PERIOD    = 10.0

# -----------------------------------------------------------------------------
# Patched design
# -----------------------------------------------------------------------------

# The copy starts from revision D's patched design. Left empty, revision D's
# copy is read as it stands and not remade first.
REVE_SOURCE_DESIGN ?= $(REVD_DESIGN)

# RTL patches first, then testbench patches, each set in name order, with
# paths from the project root as revision D's. Whole testbench files of
# eco/reve/tb are copied into tb/ after the patches.
REVE_PATCHES = $(sort $(wildcard $(DCC_ROOT)/eco/reve/rtl/*.patch)) $(sort $(wildcard $(DCC_ROOT)/eco/reve/tb/*.patch))
REVE_BENCHES = $(sort $(wildcard $(DCC_ROOT)/eco/reve/tb/*.sv))
REVE_CASES   = $(sort $(wildcard $(DCC_ROOT)/tests/cases/reve_*))
REVE_INPUTS  = $(REVE_PATCHES:$(DCC_ROOT)/%=%) $(REVE_BENCHES:$(DCC_ROOT)/%=%) flow/reve.mk

$(REVE_DIR)/inputs.sum: $(REVE_SOURCE_DESIGN) FORCE
	@mkdir -p $(REVE_DIR)
	@cd $(DCC_ROOT) && { sha256sum $(REVE_INPUTS); \
	    find build/dcc_d/design.json build/dcc_d/rtl build/dcc_d/tb build/dcc_d/tests \
	        $(REVE_CASES:$(DCC_ROOT)/%=%) -type f | sort | xargs sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "reve-design: inputs changed"; fi

# Revision D's copy is taken back to the project's paths for the patches and
# moved under build/dcc_e/ afterwards, with core_clk at 10.0 ns and revision
# E's settings and constraints. design.json is written last, so that a
# failed patch leaves no copy that looks complete.
$(REVE_DESIGN): $(REVE_DIR)/inputs.sum
	rm -rf $(REVE_STAGING) $@
	mkdir -p $(REVE_STAGING)
	cp -r $(REVD_DIR)/rtl $(REVD_DIR)/tb $(REVD_DIR)/tests $(REVE_STAGING)/
	sed -e 's:"build/dcc_d/:":' $(REVD_DIR)/design.json > $(REVE_STAGING)/design.json
	sed -i -e 's:^build/dcc_d/rtl/:rtl/:' $(REVE_STAGING)/rtl/files.f
	@for patch in $(REVE_PATCHES); do \
	    echo "applying $${patch#$(DCC_ROOT)/}"; \
	    patch -d $(REVE_STAGING) -p1 --batch --forward --fuzz=0 --reject-file=- \
	        --no-backup-if-mismatch < $$patch || { echo "reve-design: $${patch#$(DCC_ROOT)/} does not apply"; exit 1; }; \
	done
	$(if $(REVE_BENCHES),cp $(REVE_BENCHES) $(REVE_STAGING)/tb/)
	$(if $(REVE_CASES),cp -r $(REVE_CASES) $(REVE_STAGING)/tests/cases/)
	@cd $(REVE_STAGING) && $(PYTHON) -c 'import json, sys; \
	    listed = [line.strip() for line in open("rtl/files.f") if line.strip()]; \
	    named = json.load(open("design.json"))["files"]; \
	    sys.exit(0 if listed == named else "reve-design: rtl/files.f and design.json name different sources")'
	sed -i -e 's:^rtl/:$(REVE_FOLDER)/rtl/:' $(REVE_STAGING)/rtl/files.f
	sed -i -e 's:"rtl/:"$(REVE_FOLDER)/rtl/:' -e 's:"tb/:"$(REVE_FOLDER)/tb/:' -e 's:"tests/:"$(REVE_FOLDER)/tests/:' \
	    $(REVE_STAGING)/design.json
	cd $(REVE_STAGING) && $(PYTHON) -c 'import json, sys; \
	    design = json.load(open("design.json")); \
	    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]; \
	    len(clocks) == 1 or sys.exit("reve-design: design.json has no single core_clk"); \
	    clocks[0].update(period_ns=$(REVE_PERIOD), target_ns=$(REVE_PERIOD)); \
	    design["flow"] = {"config": "flow/reve/config.mk", "sdc": ["constraints/reve/dcc_func.sdc"]}; \
	    open("design.json", "w").write(json.dumps(design, indent=2) + "\n")'
	@grep -q '"flow/reve/config.mk"' $(REVE_STAGING)/design.json || { echo "reve-design: no flow settings"; exit 1; }
	rm -rf $(REVE_DIR)/rtl $(REVE_DIR)/tb $(REVE_DIR)/tests
	mv $(REVE_STAGING)/rtl $(REVE_STAGING)/tb $(REVE_STAGING)/tests $(REVE_DIR)/
	mv $(REVE_STAGING)/design.json $@
	rmdir $(REVE_STAGING)

.PHONY: reve-design
reve-design: $(REVE_DESIGN)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Revision A's synthesis with the same libraries, barred cells and kept
# registers, against revision E's functional constraints. flow.mk names
# revision A's SDC in its recipe, so the rule is written out here.
REVE_SYNTH_DIR   = $(REVE_DIR)/synth
REVE_NETLIST     = $(REVE_SYNTH_DIR)/dcc.v
REVE_SYNTH_SDC   = constraints/reve/dcc_func.sdc
REVE_CONSTRAINTS = $(wildcard $(DCC_ROOT)/constraints/reve/*.sdc)
REVE_SYNTH_LIBS  = $(SRAM_NAMES:%=$(REVE_SYNTH_DIR)/work/views/%_TT_1p8V_25C.lib)
REVE_SYNTH_LEFS  = $(SRAM_NAMES:%=$(REVE_SYNTH_DIR)/work/views/%.lef)

$(REVE_SYNTH_LIBS) $(REVE_SYNTH_LEFS) &: $(DCC_ROOT)/flow/macro_views.py
	$(PYTHON) $< --out $(REVE_SYNTH_DIR)/work/views \
	    --lib $(SRAM_NAMES:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib) \
	    --lef $(SRAM_NAMES:%=$(SRAM_DIR)/lef/%.lef)

# The sources are read from the copy's file list when the stamp is written,
# since the list does not exist before the copy is made.
$(REVE_SYNTH_DIR)/inputs.sum: $(REVE_DESIGN) $(REVE_SYNTH_LIBS) FORCE
	@mkdir -p $(REVE_SYNTH_DIR)
	@cd $(DCC_ROOT) && { sha256sum $(REVE_FILE_LIST) \
	    $$(sed -e 's://.*::' -e 's:#.*::' $(REVE_FILE_LIST) | tr ' ' '\n' | grep -v '^[+-]') \
	    $(REVE_SYNTH_LIBS) $(REVE_CONSTRAINTS) $(DCC_TOOLS)/synthesize.tcl; \
	    echo '$(SYNTH_DONT_USE) $(SYNTH_KEEP_REGISTERS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "reve-synth: inputs changed"; fi

$(REVE_NETLIST): $(REVE_SYNTH_DIR)/inputs.sum
	cd $(DCC_ROOT) && \
	SYNTH_TOP=dcc \
	SYNTH_FILE_LIST=$(REVE_FILE_LIST) \
	SYNTH_LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(REVE_SYNTH_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_KEEP_REGISTERS="$(SYNTH_KEEP_REGISTERS)" \
	SYNTH_SDC=$(REVE_SYNTH_SDC) \
	SYNTH_THREADS=$(DCC_THREADS) \
	SYNTH_NETLIST=$@.partial \
	SYNTH_REPORTS=$(REVE_SYNTH_DIR)/reports \
	$(SYNTHESIZE) > $(REVE_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(REVE_SYNTH_DIR)/synth.log; exit 1; }
	mv $@.partial $@
	@grep -m1 " cells$$" $(REVE_SYNTH_DIR)/reports/cell_usage.txt

.PHONY: reve-synth
reve-synth: $(REVE_NETLIST)

# -----------------------------------------------------------------------------
# Layout, checks and sign-off
# -----------------------------------------------------------------------------

# Standard-cell area of revision E's routed layout at RTL freeze on revision
# A's outline, as the utilization check counts it (run E1: 521,513.9 um2 of
# logic, 8,074.0 of spares and 16,009.1 of taps). outline.py derives the
# outline from it at 48% and 1.6:1. Left empty, revision A's outline serves.
REVE_CELL_AREA   ?= 545597
REVE_UTILIZATION  = 0.48
REVE_OUTLINE      = $(if $(REVE_CELL_AREA),$(REVE_WORK)/outline.mk)

# Revision E's own hooks of the clock tree and of the routed repair.
REVE_CTS_SCRIPTS = $(DCC_ROOT)/flow/reve/clock_tree.tcl
REVE_ECO_SCRIPT  = $(DCC_ROOT)/flow/reve/eco.tcl

# Revision C's rules in a make of their own, on revision E's copy, netlist,
# constraints, settings and folders.
REVE_MAKE = $(MAKE) --no-print-directory -C $(DCC_ROOT) -f Makefile \
            REVC_REVISION=e REVC_DIR=$(REVE_DIR) REVC_CONFIG=$(REVE_CONFIG) \
            REVC_SOURCE_DESIGN= REVC_FILE_LIST=$(REVE_FILE_LIST) REVC_NETLIST_RULE=no \
            REVC_OUTLINE=$(REVE_OUTLINE) DCC_OUTLINE=$(REVE_OUTLINE) \
            $(if $(REVE_CELL_AREA),REVC_CELL_AREA=$(REVE_CELL_AREA) REVC_UTILIZATION=$(REVE_UTILIZATION)) \
            REVC_CONSTRAINTS="$(REVE_CONSTRAINTS)" REVC_EXTRA_CTS_SCRIPTS="$(REVE_CTS_SCRIPTS)" \
            REVC_ECO_SCRIPT=$(REVE_ECO_SCRIPT) \
            REVC_LAYOUT_SDC=$(DCC_ROOT)/constraints/reve/dcc_layout.sdc \
            REVC_CHECKS_WORK=$(DCC_ROOT)/build/checks_e SKEW_SDC=$(DCC_ROOT)/constraints/reve/dcc_func.sdc \
            REVC_SIGNOFF_CONFIG=signoff/dcc_reve.toml REVC_SIGNOFF_DIR=$(DCC_ROOT)/build/signoff/dcc_reve

REVE_TARGETS = floorplan place check-floorplan early cts global-route route eco final image \
               own-checks cell-kinds placement-report signoff equivalence equivalence-selftest

.PHONY: $(REVE_TARGETS:%=reve-%)
$(REVE_TARGETS:%=reve-%): reve-%: reve-design
	$(REVE_MAKE) revc-$*

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# Revision C's hand-off rules on revision E's layout. scripts/handoff_sdc.py
# reads the mode files of constraints/ alone, so the SDC views are written
# from constraints/reve, at 10.0 ns and with revision E's port budgets, by a
# script of revision E's own.
REVE_HANDOFF_OUT     ?= $(HANDOFF_ROOT)/rev_e
REVE_HANDOFF_WORK    ?= $(HANDOFF_ROOT)/work/rev_e
REVE_HANDOFF_SDC      = $(DCC_ROOT)/scripts/reve_handoff_sdc.py
REVE_HANDOFF_SOURCES  = constraints eco/revd eco/reve flow/revc flow/reve flow/revc.mk flow/revd.mk flow/reve.mk \
                        flow/handoff.tcl flow/handoff_clocks.tcl scripts/handoff_sdc.py scripts/reve_handoff_sdc.py \
                        scripts/handoff_clocks.py scripts/handoff_pins.py scripts/handoff_spares.py

REVE_HANDOFF_MAKE = $(REVE_MAKE) REVC_HANDOFF_OUT=$(REVE_HANDOFF_OUT) REVC_HANDOFF_WORK=$(REVE_HANDOFF_WORK) \
                    REVC_HANDOFF_SDC_SCRIPT=$(REVE_HANDOFF_SDC) REVC_HANDOFF_SDC_OPTIONS="--constraints constraints/reve" \
                    REVC_HANDOFF_SCRIPTS="$(HANDOFF_SCRIPTS) $(REVE_HANDOFF_SDC)" \
                    REVC_HANDOFF_SOURCES="$(REVE_HANDOFF_SOURCES)"

.PHONY: reve-handoff
reve-handoff: reve-design
	$(REVE_HANDOFF_MAKE) revc-handoff

# make handoff-all writes revision E's views too.
handoff-all: reve-handoff

# -----------------------------------------------------------------------------
# Timing after placement
# -----------------------------------------------------------------------------

# Scripts of revision E's own on the placed database, through the flow's run
# target with revision E's settings.
REVE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(REVE_CONFIG) WORK_HOME=$(REVE_WORK) DCC_BUILD=$(REVE_WORK) \
            DCC_OUTLINE=$(REVE_OUTLINE) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(DCC_THREADS)

.PHONY: reve-mode-timing
reve-mode-timing: reve-place
	$(REVE_ORFS) run RUN_SCRIPT=$(DCC_ROOT)/flow/reve/mode_timing.tcl RUN_LOG_NAME_STEM=timing_func DCC_MODE=func
	$(REVE_ORFS) run RUN_SCRIPT=$(DCC_ROOT)/flow/reve/mode_timing.tcl RUN_LOG_NAME_STEM=timing_shift DCC_MODE=shift

# Each clock gate's lead over the registers that it clocks, on layout M3
# (revision D's routed layout and the extraction of its final report). The
# flow's clock report gives register and port arrivals only, so the gates
# are measured here with the same arrival figure, on the same parasitics.
REVE_LEAD_DEF    ?= $(REVD_DIR)/final/dcc.def
REVE_LEAD_SPEF   ?= $(REVD_DIR)/flow/results/sky130hd/dcc/base/6_final.spef
REVE_LEAD_VIEWS  ?= $(REVD_DIR)/flow/views
REVE_LEAD_SDC    ?= constraints/dcc_func.sdc
REVE_GATE_REPORT ?= $(REVE_DIR)/clock_gates_m3.txt

$(REVE_GATE_REPORT): $(REVE_LEAD_DEF) $(REVE_LEAD_SPEF) $(DCC_ROOT)/flow/reve/gate_leads.tcl $(DCC_ROOT)/flow/reve.mk
	@mkdir -p $(dir $@)
	cd $(DCC_ROOT) && \
	LEAD_LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_NAMES:%=$(REVE_LEAD_VIEWS)/%_TT_1p8V_25C.lib)" \
	LEAD_LEFS="$(SRAM_NAMES:%=$(REVE_LEAD_VIEWS)/%.lef)" \
	LEAD_DEF=$(REVE_LEAD_DEF) LEAD_SPEF=$(REVE_LEAD_SPEF) LEAD_SDC=$(REVE_LEAD_SDC) LEAD_REPORT=$@.partial \
	$(LAYOUT) $(DCC_ROOT)/flow/reve/gate_leads.tcl > $(basename $@).log 2>&1 \
	    || { tail -20 $(basename $@).log; exit 1; }
	mv $@.partial $@
	@cat $@

.PHONY: reve-gate-leads
reve-gate-leads: $(REVE_GATE_REPORT)

# Setup at ss on the placed database, first on ideal clocks as the flow
# times it, then with each clock gate's clock pin ahead of its registers by
# the lead in the gate report.
REVE_PLACED_TIMING = $(REVE_ORFS) run RUN_SCRIPT=$(DCC_ROOT)/flow/reve/placed_timing.tcl

.PHONY: reve-placed-timing reve-placed-timing-selftest
reve-placed-timing: reve-place $(REVE_GATE_REPORT)
	$(REVE_PLACED_TIMING) RUN_LOG_NAME_STEM=placed_timing DCC_GATE_REPORT=$(REVE_GATE_REPORT)

# The script must stop on a gate report that is missing and on one whose
# leads are zero, rather than time the gates on the ideal edge.
REVE_SELFTEST = $(REVE_DIR)/selftest

reve-placed-timing-selftest: reve-place $(REVE_GATE_REPORT)
	@mkdir -p $(REVE_SELFTEST)
	rm -f $(REVE_SELFTEST)/no_report.txt
	sed -E 's/[0-9.]+$$/0.000/' $(REVE_GATE_REPORT) > $(REVE_SELFTEST)/zero_leads.txt
	$(call expect_failure,placed_timing,$(REVE_PLACED_TIMING) RUN_LOG_NAME_STEM=placed_timing_missing \
	    DCC_GATE_REPORT=$(REVE_SELFTEST)/no_report.txt,$(REVE_SELFTEST)/missing.log,no clock-gate report)
	$(call expect_failure,placed_timing,$(REVE_PLACED_TIMING) RUN_LOG_NAME_STEM=placed_timing_zero \
	    DCC_GATE_REPORT=$(REVE_SELFTEST)/zero_leads.txt,$(REVE_SELFTEST)/zero.log,leads its registers by 0.000)

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

# Revision E's testbench, coverage and mutants on its patched copy.
.PHONY: reve-function
reve-function: reve-design
	$(SIGNOFF) run signoff/dcc_reve.toml --only lock,design,bench,coverage,mutants --out $(DCC_ROOT)/build/check/reve_function

# -----------------------------------------------------------------------------
# Clock power by gated domain
# -----------------------------------------------------------------------------

# Each layout's clock tree traced by domain on its sign-off power run's
# parasitics and activity, then compared with the first layout. A layout is
# NAME:BUILD_FOLDER:SIGNOFF_RUN, and the power runs must exist.
CLOCK_DOMAIN_LAYOUTS ?= K4:$(DCC_ROOT)/build/dcc_c:$(DCC_ROOT)/build/signoff/k4_power \
                        M3:$(DCC_ROOT)/build/dcc_d:$(DCC_ROOT)/build/signoff/m3_power
CLOCK_DOMAIN_PERIOD  ?= 12.5
CLOCK_DOMAIN_WORK    ?= $(DCC_ROOT)/build/clock_domains
TYPICAL_LIB           = $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: clock-power-domains
clock-power-domains:
	@mkdir -p $(CLOCK_DOMAIN_WORK)
	@for layout in $(CLOCK_DOMAIN_LAYOUTS); do \
	    name=$${layout%%:*}; rest=$${layout#*:}; build=$${rest%%:*}; run=$${rest#*:}; \
	    echo "clock-power-domains: $$name"; \
	    cd $(DCC_ROOT) && \
	    DOMAIN_LIBS="$(TYPICAL_LIB) $$run/power/macro0.lib $$run/power/macro1.lib" \
	    DOMAIN_LEFS="$(SRAM_NAMES:%=$$build/flow/views/%.lef)" \
	    DOMAIN_DEF=$$build/final/dcc.def DOMAIN_SPEF=$$run/parasitics/tt_025C_1v80.spef \
	    DOMAIN_PORTS_SDC=$$run/power/ports.sdc DOMAIN_ACTIVITY=$$run/activity/activity.tcl \
	    DOMAIN_OUT=$(CLOCK_DOMAIN_WORK)/$$name.tsv \
	    $(OPENROAD) -no_splash -no_init -threads $(DCC_THREADS) -exit scripts/clock_power_domains.tcl \
	        > $(CLOCK_DOMAIN_WORK)/$$name.log 2>&1 || { tail -5 $(CLOCK_DOMAIN_WORK)/$$name.log; exit 1; }; \
	done
	$(PYTHON) scripts/clock_power_domains.py --period-ns $(CLOCK_DOMAIN_PERIOD) --out $(CLOCK_DOMAIN_WORK)/domains.tsv \
	    $(foreach layout,$(CLOCK_DOMAIN_LAYOUTS),--layout $(word 1,$(subst :, ,$(layout))) \
	        $(CLOCK_DOMAIN_WORK)/$(word 1,$(subst :, ,$(layout))).tsv $(word 3,$(subst :, ,$(layout)))) \
	    > $(CLOCK_DOMAIN_WORK)/summary.txt || { cat $(CLOCK_DOMAIN_WORK)/summary.txt; exit 1; }
	@cat $(CLOCK_DOMAIN_WORK)/summary.txt

# -----------------------------------------------------------------------------
# Multiplier against revision D's
# -----------------------------------------------------------------------------

# The rotator's complex multiplier of revision E against revision D's, on
# every combination of edge operands and 50 million random ones. The bad
# input carries 1 in place of 2 for the subtracted rows.
MULTIPLIER_WORK  = $(DCC_ROOT)/build/checks_e/multiplier
MULTIPLIER_BENCH = $(DCC_ROOT)/eco/reve/check/complex_multiplier_tb.sv

# The same equality proved by exact algebra on both modules' netlists from
# any state, from the third edge on. The script fails unless the wrong
# variant of its own self-test comes out different.
.PHONY: reve-multiplier-proof
reve-multiplier-proof:
	cd $(DCC_ROOT) && sh eco/reve/proof/complex_multiplier.sh $(DCC_ROOT)/build/proof/complex_multiplier

.PHONY: reve-multiplier-compare reve-multiplier-compare-selftest
reve-multiplier-compare: reve-design
	@mkdir -p $(MULTIPLIER_WORK)
	sed 's/^module dcc_complex_multiplier/module revd_complex_multiplier/' $(REVD_DIR)/rtl/dcc_complex_multiplier.sv \
	    > $(MULTIPLIER_WORK)/revd_complex_multiplier.sv
	$(SIMULATE) $(MULTIPLIER_WORK)/revd_complex_multiplier.sv $(REVE_DIR)/rtl/dcc_complex_multiplier.sv \
	    $(MULTIPLIER_BENCH) --top complex_multiplier_tb --seed 1 > $(MULTIPLIER_WORK)/compare.log 2>&1 \
	    || { tail -5 $(MULTIPLIER_WORK)/compare.log; exit 1; }
	@grep -q 'complex_multiplier_compare: PASS' $(MULTIPLIER_WORK)/compare.log || { tail -5 $(MULTIPLIER_WORK)/compare.log; exit 1; }
	@grep 'complex_multiplier_compare' $(MULTIPLIER_WORK)/compare.log

reve-multiplier-compare-selftest: reve-multiplier-compare
	sed "s/{33'd0, negate_real, 1'b0}/{34'd0, negate_real}/" $(REVE_DIR)/rtl/dcc_complex_multiplier.sv \
	    > $(MULTIPLIER_WORK)/broken.sv
	@! cmp -s $(MULTIPLIER_WORK)/broken.sv $(REVE_DIR)/rtl/dcc_complex_multiplier.sv \
	    || { echo "reve-multiplier-compare-selftest: the bad input equals the RTL"; exit 1; }
	$(call expect_failure,complex_multiplier_compare,$(SIMULATE) $(MULTIPLIER_WORK)/revd_complex_multiplier.sv \
	    $(MULTIPLIER_WORK)/broken.sv $(MULTIPLIER_BENCH) --top complex_multiplier_tb --seed 1,$(MULTIPLIER_WORK)/broken.log,vector)
