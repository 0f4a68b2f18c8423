# =============================================================================
# after_global_place.tcl : spare sets, then scan chains
# =============================================================================

# Spares come first, so that their flops join the chains by place too.
source $::env(DCC_ROOT)/flow/respin_registers.tcl
source $::env(DCC_ROOT)/flow/spares.tcl
source $::env(DCC_ROOT)/flow/scan_stitch.tcl
