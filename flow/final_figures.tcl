# =============================================================================
# final_figures.tcl : clock spread and slack of the extracted layout
# =============================================================================

source $::env(DCC_ROOT)/flow/macros.tcl
source $::env(DCC_ROOT)/flow/clock_report.tcl

dcc_clock_report

foreach corner $::env(CORNERS) {
    puts [format "%-5s setup %.3f ns, hold %.3f ns, setup TNS %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
        [sta::total_negative_slack -max -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
