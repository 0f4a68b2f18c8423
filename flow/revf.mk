# =============================================================================
# revf.mk : revision F design copy, synthesis, layout and checks
# =============================================================================

# Revision F is revision E with each SRAM port's clock gated by its use
# (Wenatchee-DCC Specification, section 20), laid out by revision C's rules
# with settings under flow/revf on revision E's outline, in a build folder of
# its own. A trial can take a folder of its own under build/ (REVF_DIR).
REVF_DIR      ?= $(DCC_ROOT)/build/dcc_f
REVF_FOLDER    = $(REVF_DIR:$(DCC_ROOT)/%=%)
REVF_STAGING   = $(REVF_DIR)/staging
REVF_DESIGN    = $(REVF_DIR)/design.json
REVF_FILE_LIST = $(REVF_DIR)/rtl/files.f
REVF_CONFIG    = $(DCC_ROOT)/flow/revf/config.mk
REVF_WORK      = $(REVF_DIR)/flow

# -----------------------------------------------------------------------------
# Patched design
# -----------------------------------------------------------------------------

# The copy starts from revision E's patched design, whose testbench, vectors
# and clocks it keeps. Left empty, revision E's copy is read as it stands.
# Revision F's own testbench in eco/revf/tb is copied into tb/ after the
# patches.
REVF_SOURCE_DESIGN ?= $(REVE_DESIGN)

REVF_PATCHES = $(sort $(wildcard $(DCC_ROOT)/eco/revf/rtl/*.patch))
REVF_BENCHES = $(sort $(wildcard $(DCC_ROOT)/eco/revf/tb/*.sv))
REVF_INPUTS  = $(REVF_PATCHES:$(DCC_ROOT)/%=%) $(REVF_BENCHES:$(DCC_ROOT)/%=%) flow/revf.mk

$(REVF_DIR)/inputs.sum: $(REVF_SOURCE_DESIGN) FORCE
	@mkdir -p $(REVF_DIR)
	@cd $(DCC_ROOT) && { sha256sum $(REVF_INPUTS); \
	    find build/dcc_e/design.json build/dcc_e/rtl build/dcc_e/tb build/dcc_e/tests -type f | sort | xargs sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revf-design: inputs changed"; fi

# Revision E's copy is taken back to the project's paths for the patches and
# moved under build/dcc_f/ afterwards, with revision F's settings.
# design.json is written last, so that a failed patch leaves no copy that
# looks complete.
$(REVF_DESIGN): $(REVF_DIR)/inputs.sum
	rm -rf $(REVF_STAGING) $@
	mkdir -p $(REVF_STAGING)
	cp -r $(REVE_DIR)/rtl $(REVE_DIR)/tb $(REVE_DIR)/tests $(REVF_STAGING)/
	sed -e 's:"build/dcc_e/:":' $(REVE_DIR)/design.json > $(REVF_STAGING)/design.json
	sed -i -e 's:^build/dcc_e/rtl/:rtl/:' $(REVF_STAGING)/rtl/files.f
	@for patch in $(REVF_PATCHES); do \
	    echo "applying $${patch#$(DCC_ROOT)/}"; \
	    patch -d $(REVF_STAGING) -p1 --batch --forward --fuzz=0 --reject-file=- \
	        --no-backup-if-mismatch < $$patch || { echo "revf-design: $${patch#$(DCC_ROOT)/} does not apply"; exit 1; }; \
	done
	$(if $(REVF_BENCHES),cp $(REVF_BENCHES) $(REVF_STAGING)/tb/)
	@cd $(REVF_STAGING) && $(PYTHON) -c 'import json, sys; \
	    listed = [line.strip() for line in open("rtl/files.f") if line.strip()]; \
	    named = json.load(open("design.json"))["files"]; \
	    sys.exit(0 if listed == named else "revf-design: rtl/files.f and design.json name different sources")'
	sed -i -e 's:^rtl/:$(REVF_FOLDER)/rtl/:' $(REVF_STAGING)/rtl/files.f
	sed -i -e 's:"rtl/:"$(REVF_FOLDER)/rtl/:' -e 's:"tb/:"$(REVF_FOLDER)/tb/:' -e 's:"tests/:"$(REVF_FOLDER)/tests/:' \
	    $(REVF_STAGING)/design.json
	cd $(REVF_STAGING) && $(PYTHON) -c 'import json, sys; \
	    design = json.load(open("design.json")); \
	    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]; \
	    len(clocks) == 1 and clocks[0]["period_ns"] == 10.0 or sys.exit("revf-design: core_clk is not at 10.0 ns"); \
	    design["flow"] = {"config": "flow/revf/config.mk", "sdc": ["constraints/revf/dcc_func.sdc"]}; \
	    open("design.json", "w").write(json.dumps(design, indent=2) + "\n")'
	@grep -q '"flow/revf/config.mk"' $(REVF_STAGING)/design.json || { echo "revf-design: no flow settings"; exit 1; }
	rm -rf $(REVF_DIR)/rtl $(REVF_DIR)/tb $(REVF_DIR)/tests
	mv $(REVF_STAGING)/rtl $(REVF_STAGING)/tb $(REVF_STAGING)/tests $(REVF_DIR)/
	mv $(REVF_STAGING)/design.json $@
	rmdir $(REVF_STAGING)

.PHONY: revf-design
revf-design: $(REVF_DESIGN)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Revision E's synthesis with the same libraries, barred cells, kept
# registers and constraints.
REVF_SYNTH_DIR   = $(REVF_DIR)/synth
REVF_NETLIST     = $(REVF_SYNTH_DIR)/dcc.v
REVF_SYNTH_SDC   = constraints/revf/dcc_func.sdc
REVF_CONSTRAINTS = $(wildcard $(DCC_ROOT)/constraints/revf/*.sdc) $(DCC_ROOT)/constraints/reve/dcc_scan.sdc
REVF_SYNTH_LIBS  = $(SRAM_NAMES:%=$(REVF_SYNTH_DIR)/work/views/%_TT_1p8V_25C.lib)
REVF_SYNTH_LEFS  = $(SRAM_NAMES:%=$(REVF_SYNTH_DIR)/work/views/%.lef)

$(REVF_SYNTH_LIBS) $(REVF_SYNTH_LEFS) &: $(DCC_ROOT)/flow/macro_views.py
	$(PYTHON) $< --out $(REVF_SYNTH_DIR)/work/views \
	    --lib $(SRAM_NAMES:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib) \
	    --lef $(SRAM_NAMES:%=$(SRAM_DIR)/lef/%.lef)

$(REVF_SYNTH_DIR)/inputs.sum: $(REVF_DESIGN) $(REVF_SYNTH_LIBS) FORCE
	@mkdir -p $(REVF_SYNTH_DIR)
	@cd $(DCC_ROOT) && { sha256sum $(REVF_FILE_LIST) \
	    $$(sed -e 's://.*::' -e 's:#.*::' $(REVF_FILE_LIST) | tr ' ' '\n' | grep -v '^[+-]') \
	    $(REVF_SYNTH_LIBS) $(REVF_CONSTRAINTS) $(DCC_TOOLS)/synthesize.tcl; \
	    echo '$(SYNTH_DONT_USE) $(SYNTH_KEEP_REGISTERS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revf-synth: inputs changed"; fi

$(REVF_NETLIST): $(REVF_SYNTH_DIR)/inputs.sum
	cd $(DCC_ROOT) && \
	SYNTH_TOP=dcc \
	SYNTH_FILE_LIST=$(REVF_FILE_LIST) \
	SYNTH_LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(REVF_SYNTH_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_KEEP_REGISTERS="$(SYNTH_KEEP_REGISTERS)" \
	SYNTH_SDC=$(REVF_SYNTH_SDC) \
	SYNTH_THREADS=$(DCC_THREADS) \
	SYNTH_NETLIST=$@.partial \
	SYNTH_REPORTS=$(REVF_SYNTH_DIR)/reports \
	$(SYNTHESIZE) > $(REVF_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(REVF_SYNTH_DIR)/synth.log; exit 1; }
	mv $@.partial $@
	@grep -m1 " cells$$" $(REVF_SYNTH_DIR)/reports/cell_usage.txt

.PHONY: revf-synth
revf-synth: $(REVF_NETLIST)

# -----------------------------------------------------------------------------
# Layout, checks and sign-off
# -----------------------------------------------------------------------------

# Revision E's outline: its cell area at RTL freeze, 48% and 1.6:1, so that
# outline.py gives the same die of 2,046.08 x 1,289.28 um.
REVF_CELL_AREA   ?= $(REVE_CELL_AREA)
REVF_UTILIZATION  = $(REVE_UTILIZATION)
REVF_OUTLINE      = $(REVF_WORK)/outline.mk

# Revision F's own hooks of the clock tree and of the routed repair.
REVF_CTS_SCRIPTS = $(DCC_ROOT)/flow/revf/clock_tree.tcl $(DCC_ROOT)/flow/revf/after_clock_tree.tcl
REVF_ECO_SCRIPT  = $(DCC_ROOT)/flow/revf/eco.tcl

# Revision F's clock check also holds each SRAM pin whose data no register
# reads within 100 ps of its request registers.
REVF_CLOCK_TREE = $(OPENROAD) -no_splash -exit $(DCC_ROOT)/scripts/revf_check_clock_tree.tcl

REVF_MAKE = $(MAKE) --no-print-directory -C $(DCC_ROOT) -f Makefile \
            REVC_REVISION=f REVC_DIR=$(REVF_DIR) REVC_CONFIG=$(REVF_CONFIG) \
            REVC_SOURCE_DESIGN= REVC_FILE_LIST=$(REVF_FILE_LIST) REVC_NETLIST_RULE=no \
            REVC_OUTLINE=$(REVF_OUTLINE) DCC_OUTLINE=$(REVF_OUTLINE) \
            REVC_CELL_AREA=$(REVF_CELL_AREA) REVC_UTILIZATION=$(REVF_UTILIZATION) \
            REVC_CONSTRAINTS="$(REVF_CONSTRAINTS)" REVC_EXTRA_CTS_SCRIPTS="$(REVF_CTS_SCRIPTS)" \
            REVC_ECO_SCRIPT=$(REVF_ECO_SCRIPT) \
            REVC_LAYOUT_SDC=$(DCC_ROOT)/constraints/revf/dcc_layout.sdc \
            REVC_CHECKS_WORK=$(DCC_ROOT)/build/checks_f SKEW_SDC=$(DCC_ROOT)/constraints/revf/dcc_func.sdc \
            CLOCK_TREE="$(REVF_CLOCK_TREE)" \
            REVC_SIGNOFF_CONFIG=signoff/dcc_revf.toml REVC_SIGNOFF_DIR=$(DCC_ROOT)/build/signoff/dcc_revf

REVF_TARGETS = floorplan place check-floorplan early cts global-route route eco final image \
               cell-kinds placement-report equivalence equivalence-selftest

.PHONY: $(REVF_TARGETS:%=revf-%)
$(REVF_TARGETS:%=revf-%): revf-%: revf-design
	$(REVF_MAKE) revc-$*

# Revision C's own checks with revision F's clock check, whose self-test on
# revision A's bad block runs among them, its own self-test on a block with
# a write-only pin behind its request register, and the port gates'
# clock-gating checks with their self-test.
.PHONY: revf-own-checks revf-signoff revf-check-skew-selftest
revf-own-checks: revf-design
	@status=0; \
	$(REVF_MAKE) revc-own-checks || status=1; \
	$(MAKE) --no-print-directory revf-check-skew-selftest revf-gate-checks revf-gate-checks-selftest || status=1; \
	exit $$status

revf-signoff: revf-design
	@status=0; \
	$(REVF_MAKE) revc-signoff || status=1; \
	$(MAKE) --no-print-directory revf-check-skew-selftest revf-gate-checks revf-gate-checks-selftest || status=1; \
	exit $$status

revf-check-skew-selftest:
	$(call expect_failure,check_clock_tree,env CLOCK_CORNER=slow \
	    CLOCK_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(BAD_BLOCK_LIB)" \
	    CLOCK_LEFS=$(BAD_BLOCK_LEF) CLOCK_DEF=$(DCC_ROOT)/tests/cases/revf_bad_request.def \
	    CLOCK_SDC=$(DCC_ROOT)/tests/cases/bad_block.sdc \
	    $(REVF_CLOCK_TREE),$(CHECKS_WORK)/selftest/revf_skew.log,ns from a request register)

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

# Revision E's testbench, coverage and mutants on revision F's copy.
.PHONY: revf-function
revf-function: revf-design
	$(SIGNOFF) run signoff/dcc_revf.toml --only lock,design,bench,coverage,mutants --out $(DCC_ROOT)/build/check/revf_function

# -----------------------------------------------------------------------------
# Timing after placement
# -----------------------------------------------------------------------------

REVF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(REVF_CONFIG) WORK_HOME=$(REVF_WORK) DCC_BUILD=$(REVF_WORK) \
            DCC_OUTLINE=$(REVF_OUTLINE) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(DCC_THREADS)

# Each unit clock gate's lead over its registers on layout E5, by revision
# E's script. The port clock gates do not exist on E5, so the placed timing
# gives each of them the mean lead of the unit gates, which exceeds the gate
# and port buffer that stand ahead of a port's pin.
REVF_GATE_REPORT ?= $(REVF_DIR)/clock_gates_e5.txt

$(REVF_GATE_REPORT): $(REVE_DIR)/final/dcc.def $(DCC_ROOT)/flow/reve/gate_leads.tcl $(DCC_ROOT)/flow/revf.mk
	@mkdir -p $(dir $@)
	cd $(DCC_ROOT) && \
	LEAD_LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_NAMES:%=$(REVE_WORK)/views/%_TT_1p8V_25C.lib)" \
	LEAD_LEFS="$(SRAM_NAMES:%=$(REVE_WORK)/views/%.lef)" \
	LEAD_DEF=$(REVE_DIR)/final/dcc.def LEAD_SPEF=$(REVE_WORK)/results/sky130hd/dcc/base/6_final.spef \
	LEAD_SDC=constraints/reve/dcc_func.sdc LEAD_REPORT=$@.partial \
	$(LAYOUT) $(DCC_ROOT)/flow/reve/gate_leads.tcl > $(basename $@).log 2>&1 \
	    || { tail -20 $(basename $@).log; exit 1; }
	mv $@.partial $@
	@cat $@

.PHONY: revf-gate-leads revf-placed-timing
revf-gate-leads: $(REVF_GATE_REPORT)

# Setup at ss on the placed database, on ideal clocks and then with each
# clock gate's clock pin ahead of its registers by its lead.
revf-placed-timing: revf-place $(REVF_GATE_REPORT)
	$(REVF_ORFS) run RUN_SCRIPT=$(DCC_ROOT)/flow/reve/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
	    DCC_GATE_REPORT=$(REVF_GATE_REPORT)

# -----------------------------------------------------------------------------
# Clock-gating checks of the port gates
# -----------------------------------------------------------------------------

# The fourteen port gates' clock-gating setup and hold at ss and ff in both
# modes, on the routed DEF and the routed repair's extraction, one session
# a corner and mode; the self-test fails on a gating margin that no gate
# meets.
REVF_GATE_CHECKS = $(OPENROAD) -no_splash -exit $(DCC_ROOT)/scripts/revf_gate_checks.tcl
REVF_VIEWS       = $(SRAM_NAMES:%=$(REVF_WORK)/views/%_TT_1p8V_25C.lib)
REVF_VIEW_LEFS   = $(SRAM_NAMES:%=$(REVF_WORK)/views/%.lef)
REVF_GATE_DEF   ?= $(REVF_DIR)/final/dcc.def
REVF_GATE_WORK   = $(DCC_ROOT)/build/checks_f/gating

.PHONY: revf-gate-checks revf-gate-checks-selftest
revf-gate-checks:
	@mkdir -p $(REVF_GATE_WORK)
	@cd $(DCC_ROOT); status=0; \
	for corner in slow fast; do for mode in func shift; do \
	    if [ $$corner = slow ]; then lib=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib; \
	    else lib=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib; fi; \
	    GATE_CORNER=$$corner GATE_MODE=$$mode GATE_LIBS="$$lib $(REVF_VIEWS)" GATE_LEFS="$(REVF_VIEW_LEFS)" \
	    GATE_DEF=$(REVF_GATE_DEF) GATE_SDC=constraints/revf/dcc_$$mode.sdc GATE_COUNT=14 \
	    GATE_SPEF=$(REVF_WORK)/results/sky130hd/dcc/base/5_4_eco_after_$$corner.spef \
	        $(REVF_GATE_CHECKS) > $(REVF_GATE_WORK)/$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -v '^\[INFO ODB' $(REVF_GATE_WORK)/$${corner}_$$mode.log | grep -v '^read\|^source'; \
	done; done; \
	exit $$status

revf-gate-checks-selftest:
	$(call expect_failure,revf_gate_checks,env GATE_CORNER=slow GATE_MODE=func \
	    GATE_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(REVF_VIEWS)" GATE_LEFS="$(REVF_VIEW_LEFS)" \
	    GATE_DEF=$(REVF_GATE_DEF) GATE_SDC=tests/cases/revf_bad_gating.sdc GATE_COUNT=14 \
	    GATE_SPEF=$(REVF_WORK)/results/sky130hd/dcc/base/5_4_eco_after_slow.spef \
	    $(REVF_GATE_CHECKS),$(REVF_GATE_WORK)/selftest.log,clock-gating checks violated)

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# Revision C's hand-off rules on revision F's layout, with revision F's
# constraints at 10.0 ns, as revision E's views are written.
REVF_HANDOFF_OUT     ?= $(HANDOFF_ROOT)/rev_f
REVF_HANDOFF_WORK    ?= $(HANDOFF_ROOT)/work/rev_f
REVF_HANDOFF_SOURCES  = constraints eco/revd eco/reve eco/revf flow/revc flow/reve flow/revf flow/revc.mk \
                        flow/revd.mk flow/reve.mk flow/revf.mk \
                        flow/handoff.tcl flow/handoff_clocks.tcl scripts/handoff_sdc.py scripts/reve_handoff_sdc.py \
                        scripts/handoff_clocks.py scripts/handoff_pins.py scripts/handoff_spares.py

REVF_HANDOFF_MAKE = $(REVF_MAKE) REVC_HANDOFF_OUT=$(REVF_HANDOFF_OUT) REVC_HANDOFF_WORK=$(REVF_HANDOFF_WORK) \
                    REVC_HANDOFF_SDC_SCRIPT=$(REVE_HANDOFF_SDC) REVC_HANDOFF_SDC_OPTIONS="--constraints constraints/revf" \
                    REVC_HANDOFF_SCRIPTS="$(HANDOFF_SCRIPTS) $(REVE_HANDOFF_SDC)" \
                    REVC_HANDOFF_SOURCES="$(REVF_HANDOFF_SOURCES)"

.PHONY: revf-handoff
revf-handoff: revf-design
	$(REVF_HANDOFF_MAKE) revc-handoff

# make handoff-all writes revision F's views too.
handoff-all: revf-handoff

# Revision F's planted faults and wrapper equality (eco/revf/check).
-include $(DCC_ROOT)/eco/revf/check/check.mk

# -----------------------------------------------------------------------------
# Landing check
# -----------------------------------------------------------------------------

# The placed netlist against revision F's RTL, scan held off.
.PHONY: revf-place-equivalence revf-place-checks
revf-place-equivalence: revf-design
	$(REVF_MAKE) revc-place-equivalence

# Placement and the checks on it in one make with one job, as make check
# runs every revision's. Revision E's copy is read as it stands, so that
# this make leaves the earlier revisions' stamps to the make that called it.
revf-place-checks: revf-design
	$(REVF_MAKE) -j1 REVF_SOURCE_DESIGN= revc-place revc-check-floorplan revc-place-equivalence revc-early
