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

# The scan inputs are also stitched after the flow buffers its ports, and
# scan_in[7] reached its chain's first flop with no buffer between (layout
# M2), which sign-off refuses. With DCC_BUFFER_INPUTS every input port that
# meets a cell other than a buffer gets a buffer of its own.
proc buffered_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {__(clk)?(buf|inv)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

if {[info exists ::env(DCC_BUFFER_INPUTS)] && $::env(DCC_BUFFER_INPUTS)} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set net [$bterm getNet]
        if {[$net getSigType] eq "CLOCK" || [buffered_only $net]} continue
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
        set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(DCC_PORT_BUFFER_CELL) \
            -location [list $x $y] -buffer_name port_buffer -net_name [$bterm getName]_buffered]
        set_dont_touch [$buffer getName]
        puts "[$bterm getName] gets [$buffer getName]."
    }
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
# SRAM clock pins
# -----------------------------------------------------------------------------

# The builder hangs a port's read registers on leaf buffers under the port
# buffer and leaves the clock pin on the port buffer itself, a level ahead.
# On one placement a pin led its registers by 156 ps after routing. A pin
# that leads by more than DCC_SRAM_LEAD ns gets a delay cell of its own, the
# one of DCC_SRAM_DELAY_CELLS that brings it nearest to its registers.
proc sram_offset {macro port registers} {
    set pin [dcc_arrivals [dcc_macro_pins $macro clk$port] core_clk slow]
    set mean [dcc_mean [dcc_arrivals $registers core_clk slow]]
    return [expr {$pin - $mean}]
}

set db [ord::get_db]
dict for {wrapper macro} [dcc_macro_rows] {
    foreach port {0 1} {
        set registers [dcc_read_registers $macro $port]
        if {![llength $registers]} continue
        set offset [sram_offset $macro $port $registers]

        if {$offset >= -$::env(DCC_SRAM_LEAD)} continue

        set box [[$macro findITerm clk$port] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set cells $::env(DCC_SRAM_DELAY_CELLS)
        set delay [insert_buffer -net [[[$macro findITerm clk$port] getNet] getName] \
            -load_pins [dcc_macro_pins $macro clk$port] -buffer_cell [lindex $cells 0] \
            -location $location -buffer_name ${wrapper}_clk${port}_delay -net_name ${wrapper}_clk${port}_delayed]
        set best ""
        foreach cell $cells {
            $delay swapMaster [$db findMaster $cell]
            estimate_parasitics -placement
            set result [sram_offset $macro $port $registers]
            if {$best eq "" || abs($result) < abs([lindex $best 1])} {
                set best [list $cell $result]
            }
        }
        $delay swapMaster [$db findMaster [lindex $best 0]]
        estimate_parasitics -placement
        set_dont_touch [$delay getName]
        puts [format "%s/clk%d led its registers by %.3f ns, %s before it leaves %+.3f ns." \
            [$macro getName] $port [expr {-$offset}] [lindex $best 0] [lindex $best 1]]
    }
}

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
