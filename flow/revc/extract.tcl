# =============================================================================
# extract.tcl : one corner's parasitics of a routed DEF
# =============================================================================

# Runs in OpenROAD, whose extraction equals the sign-off figures net for net
# (runs/correlation.rst).
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
foreach {layer ohms} $::env(DCC_CUT_RESISTANCE) {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
