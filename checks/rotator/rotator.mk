# =============================================================================
# rotator.mk : formal checks of the rotator's two mutant survivors
# =============================================================================

DCC_ROOT       ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PYTHON         ?= python3
SBY            ?= sby

# Every path below is taken from the project root, where the runs start.
ROTATOR_CHECKS  = checks/rotator
ROTATOR_WORK    = build/rotator
ROTATOR_RUNS    = $(ROTATOR_WORK)/runs
ROTATOR_RTL     = $(ROTATOR_WORK)/rtl
ROTATOR_SOURCE  = build/dcc_d/rtl
ROTATOR_UNITS   = dcc_rotator dcc_cordic dcc_complex_multiplier dcc_phase_index dcc_split_combine \
                  dcc_fft_address dcc_sequencer dcc_correlator dcc_lane dcc_clock_gate

# One formal run that must end with the given result:
# $(call rotator_run,SBY_FILE,TASK,RESULT)
define rotator_run
	@cd $(DCC_ROOT) && rm -rf $(ROTATOR_RUNS)/$(2) && \
	$(SBY) -f -d $(ROTATOR_RUNS)/$(2) $(ROTATOR_CHECKS)/$(1).sby $(2) > $(ROTATOR_RUNS)/$(2).log 2>&1; \
	result=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(ROTATOR_RUNS)/$(2).log | tail -1); \
	grep -h 'summary: \(engine_0 \|Elapsed clock\|  failed\)' $(ROTATOR_RUNS)/$(2).log | sed 's/^SBY *[0-9:]* //'; \
	if [ "$$result" = "$(3)" ]; then \
	    echo "rotator: $(2) $$result, as it must"; \
	else \
	    echo "rotator: $(2) gave $${result:-no result}, where $(3) was due"; exit 1; \
	fi
endef

.PHONY: rotator-survivors-rtl rotator-survivors rotator-survivors-selftest

# -----------------------------------------------------------------------------
# Copies of revision D's units and the mutants
# -----------------------------------------------------------------------------

rotator-survivors-rtl:
	@cd $(DCC_ROOT) && test -f $(ROTATOR_SOURCE)/dcc_rotator.sv || { echo "rotator: run make revd-design first"; exit 1; }
	cd $(DCC_ROOT) && rm -rf $(ROTATOR_RTL) && mkdir -p $(ROTATOR_RTL) $(ROTATOR_RUNS)
	cd $(DCC_ROOT) && for unit in $(ROTATOR_UNITS); do cp $(ROTATOR_SOURCE)/$$unit.sv $(ROTATOR_RTL)/; done
	cd $(DCC_ROOT) && for mutant in upper_hold band_low; do \
	    $(PYTHON) $(ROTATOR_CHECKS)/mutate.py --rename $$mutant $(ROTATOR_SOURCE)/dcc_rotator.sv \
	        $(ROTATOR_RTL)/dcc_rotator_$$mutant.sv || exit 1; \
	done
	cd $(DCC_ROOT) && for mutant in inverse_first band_on_start; do \
	    $(PYTHON) $(ROTATOR_CHECKS)/mutate.py $$mutant $(ROTATOR_SOURCE)/dcc_sequencer.sv \
	        $(ROTATOR_RTL)/dcc_sequencer_$$mutant.sv || exit 1; \
	done
	cd $(DCC_ROOT) && $(PYTHON) $(ROTATOR_CHECKS)/mutate.py residual_idle $(ROTATOR_SOURCE)/dcc_correlator.sv \
	    $(ROTATOR_RTL)/dcc_correlator_residual_idle.sv

# -----------------------------------------------------------------------------
# Survivors
# -----------------------------------------------------------------------------

# Free inputs first: each survivor differs, and its trace, replayed on the
# two whole rotators, shows the difference at a port. Then each is proved
# equal under its driving rule, and the rules are proved on the drivers.
rotator-survivors: rotator-survivors-rtl
	$(call rotator_run,rotator_difference,upper_hold_free,FAIL)
	$(call rotator_run,rotator_difference,band_low_free,FAIL)
	$(call rotator_run,rotator_difference,band_low_port,FAIL)
	cd $(DCC_ROOT) && $(PYTHON) $(ROTATOR_CHECKS)/replay.py $(ROTATOR_RUNS)/upper_hold_free/engine_0/trace.vcd \
	    $(ROTATOR_WORK)/replay_upper_hold.svh
	cd $(DCC_ROOT) && $(PYTHON) $(ROTATOR_CHECKS)/replay.py $(ROTATOR_RUNS)/band_low_port/engine_0/trace.vcd \
	    $(ROTATOR_WORK)/replay_band_low.svh
	$(call rotator_run,rotator_miter,upper_hold_replay,FAIL)
	$(call rotator_run,rotator_miter,band_low_replay,FAIL)
	$(call rotator_run,rotator_difference,upper_hold_proof,PASS)
	$(call rotator_run,rotator_difference,band_low_proof,PASS)
	$(call rotator_run,rotator_drivers,upper_hold_rule,PASS)
	$(call rotator_run,rotator_drivers,band_low_rule,PASS)
	$(call rotator_run,rotator_drivers,band_read_rule,PASS)
	$(call rotator_run,rotator_drivers,band_shift_cover,PASS)
	@echo "rotator-survivors: PASS"

# -----------------------------------------------------------------------------
# Self-tests
# -----------------------------------------------------------------------------

# Each proof above runs once more on a bad input and must fail. The band
# width test searches about 500 cycles deep and takes some 12 minutes.
rotator-survivors-selftest: rotator-survivors-rtl
	$(call rotator_run,rotator_difference,upper_early_selftest,FAIL)
	$(call rotator_run,rotator_difference,turned_early_selftest,FAIL)
	$(call rotator_run,rotator_difference,band_low_bit_selftest,FAIL)
	$(call rotator_run,rotator_difference,band_width_selftest,FAIL)
	$(call rotator_run,rotator_drivers,inverse_first_selftest,FAIL)
	$(call rotator_run,rotator_drivers,band_on_start_selftest,FAIL)
	$(call rotator_run,rotator_drivers,residual_idle_selftest,FAIL)
	@echo "rotator-survivors-selftest: PASS"
