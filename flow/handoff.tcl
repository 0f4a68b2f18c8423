# =============================================================================
# handoff.tcl : timing view, parasitics and abstract of the routed block
# =============================================================================

# The flow's own SDC of the final stage names the slow library in its
# driving cells, so only the project's constraints are read.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(DCC_VIEW_CORNER)
set views  $::env(DCC_VIEWS)
file mkdir $views

# The views carry the functional mode, as the chip integrates it.
set ::clock_tree_built 1
read_sdc $::env(DCC_ROOT)/constraints/dcc_func.sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

set tech [ord::get_db_tech]
foreach {layer ohms} $::env(DCC_CUT_RESISTANCE) {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $::env(DCC_RCX_RULES) $corner]
write_spef $views/dcc_$corner.spef
read_spef $views/dcc_$corner.spef

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# One corner is loaded in each session, because a view written with several
# loaded takes the slow corner's clock-to-output at the fast one too.
write_timing_model -library_name dcc_$corner $views/dcc_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $views/dcc.lef
    write_verilog $views/dcc.v
    write_sdc $views/dcc.sdc
}
