# =============================================================================
# dcc_layout.sdc : revision F constraints for placement and routing
# =============================================================================

# scan_en is left free, so that the shift paths are timed at the functional
# period and get their hold repaired. Sign-off holds it in each mode.
set ::scan_enable_free 1

source constraints/revf/dcc_func.sdc
