# =============================================================================
# revb.mk : revision B layout, its checks and sign-off
# =============================================================================

# Revision B starts from revision A's routed database and is laid out in a
# flow variant of its own beside it.
REVB_START          ?= $(ORFS_RESULTS)/5_route.odb
REVB_START_SDC      ?= $(ORFS_RESULTS)/5_route.sdc
REVB_LAYOUT_WORK    ?= $(FLOW_WORK)
REVB_STREAM_TECH    ?= $(STREAM_TECH)
REVB_FINAL_DIR      ?= $(DCC_ROOT)/build/dcc_b/final
REVB_RESULTS         = $(REVB_LAYOUT_WORK)/results/sky130hd/dcc/revb

# The registers that change 2 reads, and the one that it builds, as the RTL
# of revision B names them.
REVB_PULSE_REGISTER ?= u_correlator.lost_lock
REVB_CLEAR_REGISTER ?= u_registers.status_clear
REVB_BIT_REGISTER   ?= status_lost_lock

REVB_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(DCC_ROOT)/flow/config.mk WORK_HOME=$(REVB_LAYOUT_WORK) DCC_BUILD=$(REVB_LAYOUT_WORK) \
            FLOW_VARIANT=revb OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(DCC_THREADS) \
            DCC_PULSE_REGISTER=$(REVB_PULSE_REGISTER) DCC_CLEAR_REGISTER=$(REVB_CLEAR_REGISTER) \
            DCC_BIT_REGISTER=$(REVB_BIT_REGISTER)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

$(REVB_RESULTS)/5_route.odb: $(REVB_START) $(REVB_START_SDC) $(DCC_ROOT)/flow/revision_b.tcl
	rm -f $(REVB_RESULTS)/5_* $(REVB_RESULTS)/6_*
	mkdir -p $(REVB_RESULTS)
	cp $(REVB_START) $(REVB_RESULTS)/revision_a.odb
	cp $(REVB_START_SDC) $(REVB_RESULTS)/revision_a.sdc
	$(REVB_ORFS) run RUN_SCRIPT=$(DCC_ROOT)/flow/revision_b.tcl RUN_LOG_NAME_STEM=5_5_revision_b
	test -f $(REVB_RESULTS)/5_5_revision_b.odb
	test -f $(REVB_RESULTS)/5_5_revision_b_slow.spef -a -f $(REVB_RESULTS)/5_5_revision_b_fast.spef
	cp $(REVB_RESULTS)/revision_a.sdc $(REVB_RESULTS)/5_route.sdc
	cp $(REVB_RESULTS)/5_5_revision_b.odb $@

# Metal fill, the final report, the DEF and the GDS follow revision A's steps.
$(REVB_RESULTS)/6_final.def: $(REVB_RESULTS)/5_route.odb $(DCC_ROOT)/flow/final_figures.tcl \
        $(DCC_ROOT)/flow/clock_report.tcl $(DCC_ROOT)/flow/macros.tcl
	$(REVB_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	test -f $@

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.def $(REVB_STREAM_TECH)
	$(REVB_ORFS) KLAYOUT_TECH_FILE=$(REVB_STREAM_TECH) do-gds
	test -f $@

$(REVB_FINAL_DIR)/dcc.def: $(REVB_RESULTS)/6_final.def
	@mkdir -p $(REVB_FINAL_DIR)
	cp $< $@

$(REVB_FINAL_DIR)/dcc.gds: $(REVB_RESULTS)/6_final.gds $(DCC_ROOT)/flow/finish_gds.py
	@mkdir -p $(REVB_FINAL_DIR)
	$(KLAYOUT_PYTHON) $(DCC_ROOT)/flow/finish_gds.py --top dcc $< $@

.PHONY: revb-layout
revb-layout: $(REVB_FINAL_DIR)/dcc.def $(REVB_FINAL_DIR)/dcc.gds

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

# Revision A's checks on revision B's DEF, netlist and patched RTL, then the
# base-layer XOR and the count of cells that each change uses. The clock
# check reads the parasitics extracted by the respin script, before metal
# fill.
REVB_CHECKS_WORK    ?= $(DCC_ROOT)/build/checks_b
REVB_GDS_A          ?= $(FINAL_DIR)/dcc.gds
REVB_DEF_A          ?= $(FINAL_DIR)/dcc.def

REVB_OWN_CHECK_ARGS  = CHECKS_WORK=$(REVB_CHECKS_WORK) \
                       UTILIZATION_DEF=$(REVB_FINAL_DIR)/dcc.def SPARES_DEF=$(REVB_FINAL_DIR)/dcc.def SPARES_USED=1 \
                       SCAN_DEF=$(REVB_FINAL_DIR)/dcc.def SKEW_DEF=$(REVB_FINAL_DIR)/dcc.def \
                       SKEW_SPEF_SLOW=$(REVB_RESULTS)/5_5_revision_b_slow.spef \
                       SKEW_SPEF_FAST=$(REVB_RESULTS)/5_5_revision_b_fast.spef \
                       RESET_RTL=$(REVB_FILE_LIST) RESET_NETLIST=$(REVB_RESULTS)/6_final.v \
                       XOR_GDS_A=$(REVB_GDS_A) XOR_GDS_B=$(REVB_FINAL_DIR)/dcc.gds \
                       ECO_DEF_A=$(REVB_DEF_A) ECO_DEF_B=$(REVB_FINAL_DIR)/dcc.def

.PHONY: revb-own-checks
revb-own-checks: revb-layout revb-design
	$(MAKE) --no-print-directory -k $(REVB_OWN_CHECK_ARGS) check-utilization check-spares check-skew \
	    check-scan check-reset-sim check-xor check-eco-cells checks-selftest

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The patched design and its netlist come from the ECO's own rules. Every
# part runs to the end, and the target fails if any part failed.
REVB_SIGNOFF_CONFIG ?= signoff/dcc_revb.toml
REVB_SIGNOFF_DIR    ?= $(DCC_ROOT)/build/signoff/dcc_revb
REVB_SIGNOFF_ARGS   ?=

.PHONY: revb-signoff
revb-signoff: revb-layout
	@status=0; \
	$(MAKE) --no-print-directory revb-design revb-synth || status=1; \
	$(SIGNOFF) run $(REVB_SIGNOFF_CONFIG) -j $(DCC_THREADS) $(REVB_SIGNOFF_ARGS) --out $(REVB_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory revb-own-checks || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

# Revision B's testbench on the patched copy, for the landing check
.PHONY: revb-bench
revb-bench: revb-design
	$(SIGNOFF) run $(REVB_SIGNOFF_CONFIG) --only lock,design,bench --out $(DCC_ROOT)/build/check/revb-bench
