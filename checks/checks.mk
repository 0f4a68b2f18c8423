# =============================================================================
# checks.mk : the project's own layout, scan and reset checks
# =============================================================================

DCC_ROOT       ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DCC_THREADS    ?= 4
PYTHON         ?= python3
OPENROAD       ?= openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

ifndef SIMULATE
$(error checks.mk needs the tool bindings of tools/tools.mk, included before it)
endif

CHECKS_WORK    ?= $(DCC_ROOT)/build/checks
CHECKS_RESULTS ?= $(DCC_ROOT)/build/flow/results/sky130hd/dcc/base
CHECKS_LOGS    ?= $(DCC_ROOT)/build/flow/logs/sky130hd/dcc/base
CHECKS_VIEWS   ?= $(DCC_ROOT)/build/flow/views
CHECK_DEF      ?= $(CHECKS_RESULTS)/3_place.def

SRAM_NAMES      = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
CHECKS_LEFS     = $(SRAM_NAMES:%=$(CHECKS_VIEWS)/%.lef)
CHECKS_LIBS     = $(SRAM_NAMES:%=$(CHECKS_VIEWS)/%_TT_1p8V_25C.lib)
CELL_LIB_DIR    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CELL_VERILOG    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_KIT        = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MODELS     = $(SRAM_NAMES:%=$(DCC_ROOT)/tb/models/%.v)

CHECKS_PYTHON   = $(OPENROAD) -no_splash -exit -python

# The small bad block carries one 256x32 macro, taken straight from the kit.
BAD_BLOCK       = $(DCC_ROOT)/tests/cases/bad_block.def
BAD_BLOCK_LEF   = $(SRAM_KIT)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
BAD_BLOCK_LIB   = $(SRAM_KIT)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# A self-test passes only when the check fails, and fails for the reason
# given: $(call expect_failure,CHECK,COMMAND,LOG,REASON)
define expect_failure
	@mkdir -p $(dir $(3))
	@if $(2) > $(3) 2>&1; then \
	    grep -v ': warning' $(3) | tail -40; echo "$(1) passed its bad input"; exit 1; \
	fi
	@grep -v ': warning' $(3) | tail -40
	@grep -q '$(1): FAIL' $(3) && grep -q '$(4)' $(3) || { echo "$(1) did not fail on '$(4)'"; exit 1; }
	@echo "$(1) failed its bad input, as it must"
endef

# A simulation passes only on a zero exit and its PASS line:
# $(call simulation,FILE_LIST,TOP,LOG,CHECK)
define simulation
	$(SIMULATE) -f $(1) --top $(2) --threads $(DCC_THREADS) > $(3) 2>&1; status=$$?; \
	grep -v ': warning' $(3) | tail -40; \
	test $$status -eq 0 && grep -q '^$(4): PASS' $(3) || { echo "$(4): FAIL (exit $$status)"; exit 1; }
endef

.PHONY: check-utilization check-utilization-selftest check-spares check-spares-selftest \
        check-skew check-skew-selftest check-scan check-scan-selftest \
        check-reset-sim check-reset-sim-selftest check-xor check-xor-selftest \
        check-eco-cells check-eco-cells-selftest checks-selftest

checks-selftest: check-utilization-selftest check-spares-selftest check-skew-selftest \
                 check-scan-selftest check-reset-sim-selftest check-xor-selftest check-eco-cells-selftest

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

UTILIZATION_DEF ?= $(CHECK_DEF)

check-utilization: $(CHECKS_LEFS)
	$(CHECKS_PYTHON) $(DCC_ROOT)/scripts/check_utilization.py --def $(UTILIZATION_DEF) --lef $(CHECKS_LEFS)

check-utilization-selftest:
	$(call expect_failure,check_utilization,$(CHECKS_PYTHON) $(DCC_ROOT)/scripts/check_utilization.py \
	    --def $(BAD_BLOCK) --lef $(BAD_BLOCK_LEF),$(CHECKS_WORK)/selftest/utilization.log,outside 47.5)

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

SPARES_DEF ?= $(CHECK_DEF)

# A metal-only respin may take SPARES_USED sets off their ties.
SPARES_USED ?= 0

check-spares: $(CHECKS_LEFS)
	$(CHECKS_PYTHON) $(DCC_ROOT)/scripts/check_spares.py --def $(SPARES_DEF) --lef $(CHECKS_LEFS) \
	    --used $(SPARES_USED)

check-spares-selftest:
	$(call expect_failure,check_spares,$(CHECKS_PYTHON) $(DCC_ROOT)/scripts/check_spares.py \
	    --def $(BAD_BLOCK) --lef $(BAD_BLOCK_LEF),$(CHECKS_WORK)/selftest/spares.log,sites beyond 80 um)

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

SKEW_DEF  ?= $(CHECK_DEF)
SKEW_SDC  ?= $(DCC_ROOT)/constraints/dcc_func.sdc
SLOW_LIBS ?= $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(CHECKS_LIBS)
FAST_LIBS ?= $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(CHECKS_LIBS)

# Without SPEF the parasitics are estimated from the placement.
SKEW_SPEF_SLOW ?=
SKEW_SPEF_FAST ?=

# One session per corner, as the timer gives a pin's arrival over all the
# corners that it holds. The SDC sources its shared files from the root.
CLOCK_TREE = $(OPENROAD) -no_splash -exit $(DCC_ROOT)/scripts/check_clock_tree.tcl

check-skew: $(CHECKS_LEFS) $(CHECKS_LIBS)
	@mkdir -p $(CHECKS_WORK)/skew
	@cd $(DCC_ROOT); status=0; \
	for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef="$(SKEW_SPEF_SLOW)"; \
	    else libs="$(FAST_LIBS)"; spef="$(SKEW_SPEF_FAST)"; fi; \
	    CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_SPEF="$$spef" CLOCK_LEFS="$(CHECKS_LEFS)" \
	        CLOCK_DEF=$(SKEW_DEF) CLOCK_SDC=$(SKEW_SDC) $(CLOCK_TREE) > $(CHECKS_WORK)/skew/$$corner.log 2>&1 \
	        || status=1; \
	    grep -v '^\[INFO ODB' $(CHECKS_WORK)/skew/$$corner.log; \
	done; \
	exit $$status

check-skew-selftest:
	$(call expect_failure,check_clock_tree,env CLOCK_CORNER=slow \
	    CLOCK_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(BAD_BLOCK_LIB)" \
	    CLOCK_LEFS=$(BAD_BLOCK_LEF) CLOCK_DEF=$(BAD_BLOCK) CLOCK_SDC=$(DCC_ROOT)/tests/cases/bad_block.sdc \
	    $(CLOCK_TREE),$(CHECKS_WORK)/selftest/skew.log,SRAM clock pins out of balance)

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# The netlist is written afresh from SCAN_DEF unless SCAN_NETLIST names one.
SCAN_DEF     ?= $(CHECK_DEF)
SCAN_LOG     ?= $(CHECKS_LOGS)/3_3_place_gp.log
SCAN_NETLIST ?=
SCAN_WORK     = $(CHECKS_WORK)/scan
SCAN_WRITTEN  = $(SCAN_WORK)/dcc_placed.v

# $(call scan_files,FOLDER,NETLIST)
define scan_files
	@mkdir -p $(1)
	@printf '%s\n' '--timescale 1ns/1ps' -DFUNCTIONAL -DUNIT_DELAY= '+incdir+$(1)' \
	    $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODELS) \
	    $(2) $(DCC_ROOT)/tb/scan/dcc_scan_tb.sv > $(1)/files.f
endef

check-scan: $(CHECKS_LEFS)
ifeq ($(SCAN_NETLIST),)
	@mkdir -p $(SCAN_WORK)
	NETLIST_DEF=$(SCAN_DEF) NETLIST_LEFS="$(CHECKS_LEFS)" NETLIST_FILE=$(SCAN_WRITTEN) \
	    $(LAYOUT) $(DCC_ROOT)/scripts/write_netlist.tcl > $(SCAN_WORK)/write_netlist.log 2>&1 \
	    || { tail -20 $(SCAN_WORK)/write_netlist.log; echo "check_scan: FAIL (no netlist from $(SCAN_DEF))"; exit 1; }
endif
	$(call scan_files,$(SCAN_WORK),$(abspath $(or $(SCAN_NETLIST),$(SCAN_WRITTEN))))
	$(PYTHON) $(DCC_ROOT)/scripts/scan_chains.py $(SCAN_LOG) --out $(SCAN_WORK)/dcc_scan_chains.svh
	@$(call simulation,$(SCAN_WORK)/files.f,dcc_scan_tb,$(SCAN_WORK)/scan.log,check_scan)

check-scan-selftest:
	$(call scan_files,$(CHECKS_WORK)/selftest/scan,$(DCC_ROOT)/tests/cases/bad_scan.v)
	$(PYTHON) $(DCC_ROOT)/scripts/scan_chains.py $(DCC_ROOT)/tests/cases/bad_scan_chains.log \
	    --out $(CHECKS_WORK)/selftest/scan/dcc_scan_chains.svh
	$(call expect_failure,check_scan,$(SIMULATE) -f $(CHECKS_WORK)/selftest/scan/files.f --top dcc_scan_tb \
	    --threads $(DCC_THREADS),$(CHECKS_WORK)/selftest/scan/scan.log,2 of 8 chains)

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

# The RTL always runs, and a netlist as well when RESET_NETLIST names one.
RESET_RTL     ?= $(DCC_ROOT)/rtl/files.f
RESET_NETLIST ?=
RESET_WORK     = $(CHECKS_WORK)/reset

# $(call reset_files,FILE,DESIGN_ARGUMENTS)
define reset_files
	@mkdir -p $(dir $(1))
	@printf '%s\n' '--timescale 1ns/1ps' -DFUNCTIONAL -DUNIT_DELAY= \
	    $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODELS) \
	    $(2) $(DCC_ROOT)/tb/reset/dcc_reset_tb.sv > $(1)
endef

# The RTL's file list names its files from the root, so the simulation runs there.
check-reset-sim:
	$(call reset_files,$(RESET_WORK)/rtl.f,'-f $(abspath $(RESET_RTL))')
	@cd $(DCC_ROOT) && $(call simulation,$(RESET_WORK)/rtl.f,dcc_reset_tb,$(RESET_WORK)/rtl.log,check_reset)
ifneq ($(RESET_NETLIST),)
	$(call reset_files,$(RESET_WORK)/netlist.f,$(abspath $(RESET_NETLIST)))
	@$(call simulation,$(RESET_WORK)/netlist.f,dcc_reset_tb,$(RESET_WORK)/netlist.log,check_reset)
endif

check-reset-sim-selftest:
	$(call reset_files,$(CHECKS_WORK)/selftest/reset/files.f,$(DCC_ROOT)/tests/cases/bad_reset.sv)
	$(call expect_failure,check_reset,$(SIMULATE) -f $(CHECKS_WORK)/selftest/reset/files.f --top dcc_reset_tb \
	    --threads $(DCC_THREADS),$(CHECKS_WORK)/selftest/reset/reset.log,control outputs unknown)

# -----------------------------------------------------------------------------
# Base-layer XOR between revisions
# -----------------------------------------------------------------------------

XOR_GDS_A ?= $(DCC_ROOT)/build/dcc/final/dcc.gds
XOR_GDS_B ?= $(DCC_ROOT)/build/dcc_b/final/dcc.gds
XOR_PAIR   = $(CHECKS_WORK)/xor

check-xor:
	$(KLAYOUT_PYTHON) $(DCC_ROOT)/scripts/check_base_layers.py $(XOR_GDS_A) $(XOR_GDS_B) --threads $(DCC_THREADS)

$(XOR_PAIR)/revision_a.gds $(XOR_PAIR)/revision_b.gds $(XOR_PAIR)/revision_b_moved.gds &: \
        $(DCC_ROOT)/tests/cases/xor_pair.py
	$(KLAYOUT_PYTHON) $< $(XOR_PAIR)

# Revision B of the small pair changes only mcon and met1 and must pass. Its
# moved copy shifts one poly shape by 50 nm and must fail.
check-xor-selftest: $(XOR_PAIR)/revision_a.gds $(XOR_PAIR)/revision_b.gds $(XOR_PAIR)/revision_b_moved.gds
	$(KLAYOUT_PYTHON) $(DCC_ROOT)/scripts/check_base_layers.py $(XOR_PAIR)/revision_a.gds $(XOR_PAIR)/revision_b.gds
	$(call expect_failure,check_base_layers,$(KLAYOUT_PYTHON) $(DCC_ROOT)/scripts/check_base_layers.py \
	    $(XOR_PAIR)/revision_a.gds $(XOR_PAIR)/revision_b_moved.gds,$(CHECKS_WORK)/selftest/xor.log,XOR polygons)

# -----------------------------------------------------------------------------
# Cells of each respin change
# -----------------------------------------------------------------------------

ECO_DEF_A ?= $(DCC_ROOT)/build/dcc/final/dcc.def
ECO_DEF_B ?= $(DCC_ROOT)/build/dcc_b/final/dcc.def
ECO_PAIR   = $(CHECKS_WORK)/eco_cells

check-eco-cells: $(CHECKS_LEFS)
	$(CHECKS_PYTHON) $(DCC_ROOT)/scripts/count_eco_cells.py $(ECO_DEF_A) $(ECO_DEF_B) --lef $(CHECKS_LEFS)

$(ECO_PAIR)/revision_a.def $(ECO_PAIR)/revision_b.def $(ECO_PAIR)/revision_b_long.def &: \
        $(DCC_ROOT)/tests/cases/eco_cells_pair.py
	$(PYTHON) $< $(ECO_PAIR)

# Revision B of the small pair joins two spare inverters and must pass. Its
# long copy chains thirty and must fail.
check-eco-cells-selftest: $(ECO_PAIR)/revision_a.def $(ECO_PAIR)/revision_b.def $(ECO_PAIR)/revision_b_long.def
	$(CHECKS_PYTHON) $(DCC_ROOT)/scripts/count_eco_cells.py $(ECO_PAIR)/revision_a.def $(ECO_PAIR)/revision_b.def
	$(call expect_failure,count_eco_cells,$(CHECKS_PYTHON) $(DCC_ROOT)/scripts/count_eco_cells.py \
	    $(ECO_PAIR)/revision_a.def $(ECO_PAIR)/revision_b_long.def,$(CHECKS_WORK)/selftest/eco_cells.log,over 29)

# -----------------------------------------------------------------------------
# Worst path of each group
# -----------------------------------------------------------------------------

# A report for the run record, not a check: the worst setup path at ss and
# the worst hold path at ss and ff of each interface group, on the sign-off
# run's extracted parasitics, one corner to a session.
PATHS_DEF       ?= $(FINAL_DEF)
PATHS_SPEF_DIR  ?= $(DCC_ROOT)/build/signoff/dcc/parasitics
PATHS_WORK       = $(CHECKS_WORK)/paths
PATH_GROUPS      = $(OPENROAD) -no_splash -exit $(DCC_ROOT)/scripts/path_groups.tcl

.PHONY: path-groups
path-groups: $(CHECKS_LEFS) $(CHECKS_LIBS)
	@mkdir -p $(PATHS_WORK)
	@rm -f $(PATHS_WORK)/*.txt
	@cd $(DCC_ROOT); status=0; \
	for run in "func ss setup hold" "func ff hold" "shift ss setup hold" "shift ff hold"; do \
	    set -- $$run; mode=$$1; corner=$$2; shift 2; \
	    if [ $$corner = ss ]; then libs="$(SLOW_LIBS)"; spef=$(PATHS_SPEF_DIR)/ss_100C_1v60.spef; \
	    else libs="$(FAST_LIBS)"; spef=$(PATHS_SPEF_DIR)/ff_n40C_1v95.spef; fi; \
	    PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_CHECKS="$$*" PATHS_LIBS="$$libs" \
	    PATHS_LEFS="$(CHECKS_LEFS)" PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$$spef \
	    PATHS_SDC=constraints/dcc_$$mode.sdc PATHS_DETAIL=$(PATHS_WORK)/$${mode}_$$corner.txt \
	        $(PATH_GROUPS) > $(PATHS_WORK)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -v '^\[INFO\|^\[WARNING\|^Warning' $(PATHS_WORK)/$${mode}_$$corner.log; \
	done; \
	exit $$status
