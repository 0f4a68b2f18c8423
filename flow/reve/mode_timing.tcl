# =============================================================================
# mode_timing.tcl : revision E slow-corner setup after placement, one mode
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(DCC_ROOT)/constraints/reve/dcc_$::env(DCC_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(DCC_MODE): worst setup slack [format %.3f [sta::worst_slack -max -corner slow]] ns,\
 total negative [format %.3f [sta::total_negative_slack -max -corner slow]] ns at ss_100C_1v60"
report_checks -path_delay max -corner slow -group_path_count 3 -format end
