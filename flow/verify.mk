# =============================================================================
# verify.mk : placed-design rules and equivalence, with their self-tests
# =============================================================================

VERIFY_DIR         ?= $(DCC_ROOT)/build/verify
PLACED_ODB          = $(ORFS_RESULTS)/3_place.odb
SLOW_LIB            = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LEF            = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# -----------------------------------------------------------------------------
# Placed design rules
# -----------------------------------------------------------------------------

.PHONY: check-placed check-placed-selftest

PLACED_MODES = func constraints/dcc_func.sdc shift constraints/dcc_shift.sdc
CHECK_PLACED = DCC_ROOT=$(DCC_ROOT) CHECK_LIBS="$(SLOW_LIB) $(VIEW_LIBS)" \
               CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(VIEW_LEFS)" \
               $(LAYOUT) $(DCC_ROOT)/flow/check_placed.tcl

check-placed: $(PLACED_ODB) $(VIEW_LIBS)
	CHECK_DATABASE=$(PLACED_ODB) CHECK_MODES="$(PLACED_MODES)" $(CHECK_PLACED)

# The bad layout is the placed DEF with one macro off grid, one turned, one
# outside the core and one on another, a flop without its clock, the SRAM
# power and cell body pins open and the ground straps cut from met5. Its
# constraints name a missing port in func and a missing pin in shift.
BAD_PLACED_DEF   = $(VERIFY_DIR)/bad_placed.def
BAD_PLACED_MODES = func tests/cases/bad_placed_func.sdc shift tests/cases/bad_placed_shift.sdc
BAD_PLACED_RULES = "sdc func" "sdc shift" "endpoints func" "endpoints shift" "macro in core" \
                   "macro on grid" "macro overlap" "macro orientation" "macro supply pins" \
                   "cell supply pins" "power grid VGND"

$(BAD_PLACED_DEF): $(PLACED_DEF) $(DCC_ROOT)/tests/cases/bad_placed.py
	@mkdir -p $(VERIFY_DIR)
	$(PYTHON) $(DCC_ROOT)/tests/cases/bad_placed.py $< $@

check-placed-selftest: $(BAD_PLACED_DEF) $(VIEW_LIBS) $(VIEW_LEFS)
	@CHECK_DATABASE=$(BAD_PLACED_DEF) CHECK_MODES="$(BAD_PLACED_MODES)" \
	    $(CHECK_PLACED) > $(VERIFY_DIR)/check_placed_bad.log 2>&1; status=$$?; \
	grep -E "^(PASS|MISS)" $(VERIFY_DIR)/check_placed_bad.log; \
	if [ $$status -eq 0 ]; then echo "check_placed.tcl passed a bad layout"; exit 1; fi; \
	for rule in $(BAD_PLACED_RULES); do \
	    grep -q "^MISS  $$rule " $(VERIFY_DIR)/check_placed_bad.log || \
	        { echo "check_placed.tcl did not miss '$$rule'"; exit 1; }; \
	done
	@head -c 4000000 $(BAD_PLACED_DEF) > $(VERIFY_DIR)/cut_placed.def
	@if CHECK_DATABASE=$(VERIFY_DIR)/cut_placed.def CHECK_MODES="$(PLACED_MODES)" \
	    $(CHECK_PLACED) > $(VERIFY_DIR)/check_placed_cut.log 2>&1; then \
	    echo "check_placed.tcl passed a cut DEF"; exit 1; \
	fi
	@grep "^MISS  design" $(VERIFY_DIR)/check_placed_cut.log
	@echo "check_placed.tcl failed the bad layout on every planted fault and refused the cut DEF, as it must"

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

.PHONY: equivalence equivalence-selftest

# The netlist is that of the last layout stage that CI runs, scan included.
EQUIVALENCE_DATABASE ?= $(PLACED_ODB)
EQUIVALENCE_BUDGET   ?= 600
LAYOUT_NETLIST        = $(VERIFY_DIR)/layout.v

$(LAYOUT_NETLIST): $(EQUIVALENCE_DATABASE)
	@mkdir -p $(VERIFY_DIR)
	ODB_FILE=$< VERILOG_FILE=$@ $(LAYOUT) $(FLOW_HOME)/scripts/write_verilog.tcl

PROVE = $(PYTHON) $(DCC_TOOLS)/equivalence.py \
        --sources $(DCC_FILE_LIST) --libs $(SLOW_LIB) $(VIEW_LIBS) \
        --stages $(SYNTH_DIR)/reports/stages --design $(DCC_ROOT)/design.json \
        --signoff $(DCC_ROOT)/$(SIGNOFF_CONFIG) --threads $(DCC_THREADS) --budget $(EQUIVALENCE_BUDGET) \
        --synthesis-exe $(SYNTHESIS_EXE) --equivalence-exe $(EQUIVALENCE_EXE)

equivalence: $(LAYOUT_NETLIST) $(SYNTH_NETLIST) $(VIEW_LIBS)
	$(PROVE) --netlist $(LAYOUT_NETLIST) --work $(VERIFY_DIR)/equivalence

# The wrong netlist has one logic gate before the est_valid register turned
# into its complement.
WRONG_NETLIST = $(VERIFY_DIR)/wrong_gate.v

$(WRONG_NETLIST): $(LAYOUT_NETLIST) $(DCC_ROOT)/tests/cases/wrong_gate.py
	$(PYTHON) $(DCC_ROOT)/tests/cases/wrong_gate.py $< $@ est_valid

equivalence-selftest: $(WRONG_NETLIST) $(SYNTH_NETLIST) $(VIEW_LIBS)
	$(PROVE) --netlist $(WRONG_NETLIST) --work $(VERIFY_DIR)/equivalence_selftest --expect-difference
