# =============================================================================
# check.mk : revision F planted faults and wrapper equality
# =============================================================================

# Included after tools/tools.mk, checks/checks.mk and flow/revf.mk. Every
# target reads revision E's and F's copies as they stand (make revf-design).
REVF_VERIFY       = $(DCC_ROOT)/build/revf_verify
REVF_CHECKS       = $(DCC_ROOT)/eco/revf/check
REVF_FAULT_NAMES  = no_second_term one_cycle_late
REVF_CHECK_PYTHON = $(or $(PYTHON),python3)

define revf_need_copies
	@test -f $(REVE_DIR)/design.json || { echo "$(1): no revision E copy; run make reve-design first"; exit 1; }
	@test -f $(REVF_DIR)/design.json || { echo "$(1): no revision F copy; run make revf-design first"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# Each fault is a patch on revision F's copy, and its copy names its own
# folder in design.json and rtl/files.f.
.PHONY: revf-fault-copies revf-planted-faults revf-planted-faults-selftest
revf-fault-copies:
	$(call revf_need_copies,revf-planted-faults)
	@for name in $(REVF_FAULT_NAMES); do \
	    folder=$(REVF_VERIFY)/fault_$$name; \
	    rm -rf $$folder && mkdir -p $$folder && \
	    cp -r $(REVF_DIR)/rtl $(REVF_DIR)/tb $(REVF_DIR)/tests $$folder/ && \
	    patch -d $$folder -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch \
	        < $(DCC_ROOT)/eco/revf/faults/$$name.patch > /dev/null || { echo "revf-planted-faults: $$name does not apply"; exit 1; }; \
	    sed -i -e 's:^$(REVF_FOLDER)/:build/revf_verify/fault_'$$name'/:' $$folder/rtl/files.f; \
	    sed -e 's:"$(REVF_FOLDER)/:"build/revf_verify/fault_'$$name'/:' $(REVF_DESIGN) > $$folder/design.json; \
	    ! grep -q '$(REVF_FOLDER)/' $$folder/design.json $$folder/rtl/files.f \
	        || { echo "revf-planted-faults: $$name still names $(REVF_FOLDER)"; exit 1; }; \
	done

# The testbench must fail on every fault, in the bench check alone.
revf-planted-faults: revf-fault-copies
	@for name in $(REVF_FAULT_NAMES); do \
	    start=$$(date +%s); \
	    cd $(DCC_ROOT) && $(SIGNOFF) run signoff/dcc_revf.toml -D revision_f=build/revf_verify/fault_$$name \
	        --only lock,design,bench --out $(DCC_ROOT)/build/check/revf_fault_$$name -j $(DCC_THREADS) \
	        > $(REVF_VERIFY)/fault_$$name.log 2>&1; \
	    echo "revf-planted-faults: $$name took $$(( $$(date +%s) - start )) s"; \
	    $(REVF_CHECK_PYTHON) $(REVF_CHECKS)/bench_failed.py $$name $(DCC_ROOT)/build/check/revf_fault_$$name/report.json \
	        || exit 1; \
	done

# Revision F's own bench result stands for a fault that the testbench misses.
revf-planted-faults-selftest:
	@test -f $(DCC_ROOT)/build/check/revf_bench/report.json \
	    || { echo "revf-planted-faults-selftest: no bench result of revision F"; exit 1; }
	@if $(REVF_CHECK_PYTHON) $(REVF_CHECKS)/bench_failed.py revision_f $(DCC_ROOT)/build/check/revf_bench/report.json; then \
	    echo "revf-planted-faults-selftest: a passing bench was taken as a failure"; exit 1; \
	fi
	@echo "revf-planted-faults-selftest: a passing bench is refused, as it must be"

# -----------------------------------------------------------------------------
# Wrapper equality in simulation
# -----------------------------------------------------------------------------

# Revision E's wrappers are renamed beside revision F's, and both run with
# the macro models of revision F's copy and the kit's gate cell.
REVF_COMPARE       = $(REVF_VERIFY)/compare
REVF_COMPARE_SEEDS = 1 2 3 4
REVF_COMPARE_CYCLES = 5000000

# $(call revf_compare_files,FILE,WRAPPER_FOLDER)
define revf_compare_files
	@mkdir -p $(dir $(1))
	@printf '%s\n' '--timescale 1ns/1ps' -DFUNCTIONAL -DUNIT_DELAY= \
	    $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v $(REVF_DIR)/tb/models/*.v \
	    $(REVF_COMPARE)/reve_sram_256x32.sv $(REVF_COMPARE)/reve_sram_512x32.sv \
	    $(REVF_DIR)/rtl/dcc_clock_gate.sv $(2)/dcc_sram_256x32.sv $(2)/dcc_sram_512x32.sv \
	    $(REVF_CHECKS)/wrapper_compare_tb.sv > $(1)
endef

# $(call revf_compare_run,FILE,ADDRESS_BITS,SEED,CYCLES)
revf_compare_run = $(SIMULATE) -f $(1) --top revf_wrapper_compare_tb -G ADDRESS_BITS=$(2) +seed=$(3) +cycles=$(4) \
                   --threads $(DCC_THREADS)

.PHONY: revf-wrapper-compare revf-wrapper-compare-selftest
$(REVF_COMPARE)/reve_sram_256x32.sv $(REVF_COMPARE)/reve_sram_512x32.sv: $(REVF_COMPARE)/reve_%.sv: $(REVE_DIR)/rtl/dcc_%.sv
	@mkdir -p $(@D)
	sed 's/^module dcc_$*/module reve_$*/' $< > $@

revf-wrapper-compare: $(REVF_COMPARE)/reve_sram_256x32.sv $(REVF_COMPARE)/reve_sram_512x32.sv
	$(call revf_need_copies,revf-wrapper-compare)
	$(call revf_compare_files,$(REVF_COMPARE)/files.f,$(REVF_DIR)/rtl)
	@for bits in 8 9; do for seed in $(REVF_COMPARE_SEEDS); do \
	    log=$(REVF_COMPARE)/compare_$${bits}_$$seed.log; \
	    $(call revf_compare_run,$(REVF_COMPARE)/files.f,$$bits,$$seed,$(REVF_COMPARE_CYCLES)) > $$log 2>&1; status=$$?; \
	    grep '^revf_wrapper_compare' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^revf_wrapper_compare: PASS' $$log || grep -q 'clock stopped' $$log; then \
	        echo "revf_wrapper_compare: FAIL (exit $$status, $$log)"; exit 1; \
	    fi; \
	done; done

# The bad input is revision F's wrapper without the second term of the enable.
revf-wrapper-compare-selftest: $(REVF_COMPARE)/reve_sram_256x32.sv $(REVF_COMPARE)/reve_sram_512x32.sv
	$(call revf_need_copies,revf-wrapper-compare-selftest)
	rm -rf $(REVF_COMPARE)/bad && mkdir -p $(REVF_COMPARE)/bad/rtl
	cp $(REVF_DIR)/rtl/dcc_sram_256x32.sv $(REVF_DIR)/rtl/dcc_sram_512x32.sv $(REVF_COMPARE)/bad/rtl/
	patch -d $(REVF_COMPARE)/bad -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch \
	    < $(DCC_ROOT)/eco/revf/faults/no_second_term.patch
	$(call revf_compare_files,$(REVF_COMPARE)/bad/files.f,$(REVF_COMPARE)/bad/rtl)
	$(call expect_failure,revf_wrapper_compare,$(call revf_compare_run,$(REVF_COMPARE)/bad/files.f,8,1,100000),$(REVF_COMPARE)/bad/compare_8.log,read data differ)
	$(call expect_failure,revf_wrapper_compare,$(call revf_compare_run,$(REVF_COMPARE)/bad/files.f,9,1,100000),$(REVF_COMPARE)/bad/compare_9.log,read data differ)

# -----------------------------------------------------------------------------
# Wrapper equality by proof
# -----------------------------------------------------------------------------

# The 256x32 wrappers of revisions E and F on one trace with the macro model
# cut to four addresses. Their concurrent assertions are dropped from the
# copies, since the reader takes none of them. The bounded task must pass,
# the unbounded one is reported as it ends, and the self-test must fail.
SBY          ?= sby
REVF_FORMAL   = $(REVF_VERIFY)/formal

# $(call revf_formal_run,TASK,RESULT)
define revf_formal_run
	@cd $(DCC_ROOT) && rm -rf $(REVF_FORMAL)/runs/$(1) && mkdir -p $(REVF_FORMAL)/runs && \
	$(SBY) -f -d $(REVF_FORMAL)/runs/$(1) $(REVF_CHECKS)/wrapper_miter.sby $(1) > $(REVF_FORMAL)/$(1).log 2>&1; \
	result=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(REVF_FORMAL)/$(1).log | tail -1); \
	grep -h 'summary: \(engine_0 \|Elapsed clock\|  failed\)' $(REVF_FORMAL)/$(1).log | sed 's/^SBY *[0-9:]* //'; \
	if [ "$$result" = "$(2)" ]; then echo "revf-wrapper-proof: $(1) $$result, as it must"; \
	else echo "revf-wrapper-proof: $(1) gave $${result:-no result}, where $(2) was due"; exit 1; fi
endef

.PHONY: revf-wrapper-proof-sources revf-wrapper-proof revf-wrapper-proof-unbounded revf-wrapper-proof-selftest \
        revf-wrapper-proof-unbounded-selftest
revf-wrapper-proof-sources: $(REVF_COMPARE)/reve_sram_256x32.sv
	$(call revf_need_copies,revf-wrapper-proof)
	rm -rf $(REVF_FORMAL)/src $(REVF_FORMAL)/bad && mkdir -p $(REVF_FORMAL)/src $(REVF_FORMAL)/bad
	sed '/lint_off SYNCASYNCNET/,/lint_on SYNCASYNCNET/d' $(REVF_COMPARE)/reve_sram_256x32.sv > $(REVF_FORMAL)/src/reve_sram_256x32.sv
	sed '/lint_off SYNCASYNCNET/,/lint_on SYNCASYNCNET/d' $(REVF_DIR)/rtl/dcc_sram_256x32.sv > $(REVF_FORMAL)/src/dcc_sram_256x32.sv
	cp $(REVF_DIR)/rtl/dcc_clock_gate.sv $(REVF_DIR)/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(REVF_FORMAL)/src/
	mkdir -p $(REVF_FORMAL)/bad/rtl
	cp $(REVF_DIR)/rtl/dcc_sram_256x32.sv $(REVF_DIR)/rtl/dcc_sram_512x32.sv $(REVF_FORMAL)/bad/rtl/
	patch -d $(REVF_FORMAL)/bad -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch \
	    < $(DCC_ROOT)/eco/revf/faults/no_second_term.patch
	sed '/lint_off SYNCASYNCNET/,/lint_on SYNCASYNCNET/d' $(REVF_FORMAL)/bad/rtl/dcc_sram_256x32.sv \
	    > $(REVF_FORMAL)/bad/dcc_sram_256x32.sv

revf-wrapper-proof: revf-wrapper-proof-sources
	$(call revf_formal_run,bounded,PASS)

revf-wrapper-proof-unbounded: revf-wrapper-proof-sources
	$(call revf_formal_run,unbounded,PASS)

revf-wrapper-proof-selftest: revf-wrapper-proof-sources
	$(call revf_formal_run,selftest,FAIL)

revf-wrapper-proof-unbounded-selftest: revf-wrapper-proof-sources
	$(call revf_formal_run,unbounded_selftest,FAIL)
