# =============================================================================
# after_macro_place.tcl : keep-outs, then port pins
# =============================================================================

source $::env(DCC_ROOT)/flow/keepouts.tcl
source $::env(DCC_ROOT)/flow/pins.tcl
