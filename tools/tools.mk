# =============================================================================
# tools.mk : how each step invokes its tool
# =============================================================================

DCC_TOOLS   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DCC_THREADS ?= 4

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The script reads its inputs from the environment: SYNTH_TOP, SYNTH_FILE_LIST,
# SYNTH_LIBS, SYNTH_TECH_LEF, SYNTH_DONT_USE, SYNTH_KEEP_REGISTERS, SYNTH_SDC,
# SYNTH_THREADS, SYNTH_NETLIST and SYNTH_REPORTS.
SYNTHESIS_EXE   ?= gatesyn
SYNTHESIZE       = $(SYNTHESIS_EXE) $(DCC_TOOLS)/synthesize.tcl

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The router takes OpenROAD's command line and Tcl, and stands in for the
# flow's openroad. Its databases are its own, so layouts go to the open tools
# as DEF.
LAYOUT_EXE      ?= $(shell command -v laypnr)
LAYOUT           = $(LAYOUT_EXE) -exit -no_splash -threads $(DCC_THREADS)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

SIMULATOR_EXE   ?= poppy
SIMULATE         = $(SIMULATOR_EXE) sim
VERILATE         = $(SIMULATOR_EXE) verilate

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

EQUIVALENCE_EXE ?= eqcheck
EQUIVALENCE      = $(EQUIVALENCE_EXE) --config
