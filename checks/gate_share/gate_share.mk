# =============================================================================
# gate_share.mk : SRAM port gate-open shares on revision E's workload
# =============================================================================

GATE_SHARE_CHECKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DCC_ROOT          ?= $(abspath $(GATE_SHARE_CHECKS)/../..)
PYTHON            ?= python3

ifndef SIMULATE
include $(DCC_ROOT)/tools/tools.mk
endif

GATE_SHARE_WORK   ?= $(DCC_ROOT)/build/revf_measure/gate_share
GATE_SHARE_DESIGN ?= $(DCC_ROOT)/build/dcc_e
GATE_SHARE_RUN    ?= $(DCC_ROOT)/build/signoff/e5r
GATE_SHARE_LAYOUT ?= E5
GATE_SHARE_PERIOD ?= 10.0
GATE_SHARE_TEST   ?= workload
GATE_SHARE_SEED   ?= 1
GATE_SHARE_DOMAINS = $(DCC_ROOT)/build/revf_measure/clock_domains
GATE_SHARE_LOG     = $(GATE_SHARE_WORK)/$(GATE_SHARE_TEST).log

GATE_SHARE_CELLS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATE_SHARE_MODELS  = $(DCC_ROOT)/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                     $(DCC_ROOT)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

GATE_SHARE_TABULATE = $(PYTHON) $(GATE_SHARE_CHECKS)/gate_share.py --run $(GATE_SHARE_RUN) \
                      --period-ns $(GATE_SHARE_PERIOD) --clock-pins $(GATE_SHARE_DOMAINS)/$(GATE_SHARE_LAYOUT).tsv

.PHONY: revf-gate-shares revf-gate-shares-simulation revf-gate-shares-domains revf-gate-shares-selftest

# -----------------------------------------------------------------------------
# Workload with the monitor
# -----------------------------------------------------------------------------

# The locked testbench runs as it stands, with the monitor as a second top.
# The design copy's file list names its sources from the project root.
revf-gate-shares-simulation:
	@test -f $(GATE_SHARE_DESIGN)/design.json || { echo "revf-gate-shares: no design copy in $(GATE_SHARE_DESIGN)"; exit 1; }
	@mkdir -p $(GATE_SHARE_WORK)
	@printf '%s\n' '--timescale 1ns/1ps' -DFUNCTIONAL -DUNIT_DELAY= \
	    $(GATE_SHARE_CELLS)/primitives.v $(GATE_SHARE_CELLS)/sky130_fd_sc_hd.v $(GATE_SHARE_MODELS) \
	    -f $(GATE_SHARE_DESIGN)/rtl/files.f $(GATE_SHARE_DESIGN)/tb/dcc_tb.sv \
	    $(GATE_SHARE_CHECKS)/gate_share_monitor.sv > $(GATE_SHARE_WORK)/files.f
	cd $(DCC_ROOT) && $(SIMULATE) -f $(GATE_SHARE_WORK)/files.f --top dcc_tb --top gate_share_monitor \
	    +test=$(GATE_SHARE_TEST) +period_ns=$(GATE_SHARE_PERIOD) --seed $(GATE_SHARE_SEED) --threads $(DCC_THREADS) \
	    > $(GATE_SHARE_LOG) 2>&1 || { grep -v ': warning' $(GATE_SHARE_LOG) | tail -20; exit 1; }
	@grep '^gate_share\|^BENCH' $(GATE_SHARE_LOG)

# -----------------------------------------------------------------------------
# Clock-pin power of the wrapper registers
# -----------------------------------------------------------------------------

revf-gate-shares-domains:
	$(MAKE) --no-print-directory -C $(DCC_ROOT) -f Makefile clock-power-domains \
	    CLOCK_DOMAIN_LAYOUTS=$(GATE_SHARE_LAYOUT):$(GATE_SHARE_DESIGN):$(GATE_SHARE_RUN) \
	    CLOCK_DOMAIN_PERIOD=$(GATE_SHARE_PERIOD) CLOCK_DOMAIN_WORK=$(GATE_SHARE_DOMAINS) DCC_THREADS=$(DCC_THREADS)

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

revf-gate-shares: revf-gate-shares-simulation revf-gate-shares-domains
	$(GATE_SHARE_TABULATE) --log $(GATE_SHARE_LOG) --out $(GATE_SHARE_WORK)

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

GATE_SHARE_SELFTEST = $(GATE_SHARE_WORK)/selftest

# The tabulator must refuse a log and pass only when it fails for the
# reason given: $(call gate_share_refuses,NAME,SED_SCRIPT,REASON)
define gate_share_refuses
	@sed -e '$(2)' $(GATE_SHARE_LOG) > $(GATE_SHARE_SELFTEST)/$(1).log
	@! cmp -s $(GATE_SHARE_SELFTEST)/$(1).log $(GATE_SHARE_LOG) \
	    || { echo "revf-gate-shares-selftest: $(1) equals the good log"; exit 1; }
	@if $(GATE_SHARE_TABULATE) --log $(GATE_SHARE_SELFTEST)/$(1).log --out $(GATE_SHARE_SELFTEST)/$(1) \
	    > $(GATE_SHARE_SELFTEST)/$(1).out 2>&1; then \
	    tail -3 $(GATE_SHARE_SELFTEST)/$(1).out; echo "revf-gate-shares-selftest: $(1) passed its bad input"; exit 1; \
	fi
	@grep -q 'gate_share: FAIL' $(GATE_SHARE_SELFTEST)/$(1).out && grep -q '$(3)' $(GATE_SHARE_SELFTEST)/$(1).out \
	    || { tail -3 $(GATE_SHARE_SELFTEST)/$(1).out; echo "revf-gate-shares-selftest: $(1) did not fail on '$(3)'"; exit 1; }
	@grep 'gate_share: FAIL' $(GATE_SHARE_SELFTEST)/$(1).out
	@echo "revf-gate-shares-selftest: $(1) failed, as it must"
endef

revf-gate-shares-selftest: revf-gate-shares
	@mkdir -p $(GATE_SHARE_SELFTEST)
	$(call gate_share_refuses,missing_port,/^gate_share u_table_ram 1 /d,no count for u_table_ram port 1)
	$(call gate_share_refuses,zero_low,s/^\(gate_share u_avg_re_ram 0 cycles [0-9]*\) low [0-9]*/\1 low 0/,counts 0 low cycles)
	$(call gate_share_refuses,short_window,s/ end_ns [0-9.]*/ end_ns 600000.000/,the simulation ended at)
	$(call gate_share_refuses,failed_bench,/^BENCH PASS/d,did not end with BENCH PASS)
	$(call gate_share_refuses,inconsistent_open,s/^\(gate_share u_fft0_ram 1 cycles [0-9]* low [0-9]*\) open [0-9]*/\1 open 1/,is not low)
	@echo "revf-gate-shares-selftest: PASS"
