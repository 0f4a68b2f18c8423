# =============================================================================
# after_global_route.tcl : antenna repair and the global route figures
# =============================================================================

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# A 30% margin below the ratios keeps the nets that the detailed route will
# lengthen inside the rule.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_design_area
