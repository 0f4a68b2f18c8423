# =============================================================================
# after_clock_tree.tcl : output port buffers and timing repair
# =============================================================================

source $::env(DCC_ROOT)/flow/macros.tcl
source $::env(DCC_ROOT)/flow/clock_report.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# The driver of a net, as an iterm.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Sign-off wants a buffer at every output that switches. The scan chains are
# stitched after the flow buffers its ports, so a chain that ends on a flop
# beside its pin drives the port straight from the flop.
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [regexp {__(clk)?(buf|inv)} [[[$driver getInst] getMaster] getName]]} continue
    if {[llength [$net getITerms]] != 1} {
        puts "[$bterm getName] is driven by [[$driver getInst] getName] and has other loads, left unbuffered."
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -net [$net getName] -buffer_cell $::env(DCC_PORT_BUFFER_CELL) -location [list $x $y] \
        -buffer_name port_buffer -net_name [$bterm getName]_buffered
    set buffer [[net_driver [$bterm getNet]] getInst]
    set_dont_touch [$buffer getName]
    puts "[$bterm getName] gets [$buffer getName] after [[$driver getInst] getName]."
}

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# The port budgets are referred to the mean clock arrival at the registers,
# which the constraints find only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(DCC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

repair_timing_helper

source $::env(DCC_ROOT)/flow/padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

dcc_clock_report
report_worst_slack -max
report_worst_slack -min
report_tns
