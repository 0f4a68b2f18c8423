# =============================================================================
# trial_route.tcl : global route of the placed design for congestion
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2

# Overflow is reported and kept, not repaired, so that the map shows where
# the placement is short of tracks.
global_route -congestion_report_file $::env(REPORTS_DIR)/trial_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

report_worst_slack -max
report_tns
