# =============================================================================
# after_clock_tree.tcl : SRAM clock pins, then timing repair on the tree
# =============================================================================

source $::env(DCC_ROOT)/flow/macros.tcl
source $::env(DCC_ROOT)/flow/clock_report.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Leaf nets of the free core_clk tree below the root, with their drivers'
# places. Branches behind clock gates are left out, as the SRAM clocks are
# never gated.
proc free_leaves {root} {
    set leaves {}
    set nets [list [[$root findITerm X] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} continue
            if {[$master isSequential] || [$master isBlock]} {
                dict set leaves [$net getName] $net
                continue
            }
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $leaves
}


# The driver of a net, as an iterm.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Largest distance at any corner between the macro pin's clock edge and the
# registers' mean, with the pin on the given net.
proc offset_on {macro_pin timer_pin net means} {
    $macro_pin connect $net
    estimate_parasitics -placement
    set offset 0.0
    foreach corner $::env(CORNERS) {
        set time [dcc_arrivals $timer_pin core_clk $corner]
        set offset [expr {max($offset, abs($time - [dict get $means $corner]))}]
    }
    $macro_pin disconnect
    return $offset
}

# Each macro clock pin follows the registers that take that port's read
# data (or, where the data is not read, its request registers). The first
# choice is a leaf of those registers within DCC_SRAM_CLOCK_OFFSET of their
# mean at every corner, as routing moves it together with them. Otherwise
# the pin joins the leaf within DCC_SRAM_CLOCK_REACH that comes nearest.
proc join_sram_clock {macro port registers leaves} {
    set block     [ord::get_db_block]
    set limit     $::env(DCC_SRAM_CLOCK_OFFSET)
    set macro_pin [$macro findITerm clk$port]
    set timer_pin [dcc_macro_pins $macro clk$port]
    set means {}
    foreach corner $::env(CORNERS) {
        dict set means $corner [dcc_mean [dcc_arrivals $registers core_clk $corner]]
    }

    set own {}
    foreach pin $registers {
        set name [get_full_name $pin]
        set inst [$block findInst [string range $name 0 [string last / $name]-1]]
        set net  [[$inst findITerm [string range $name [string last / $name]+1 end]] getNet]
        if {[dict exists $leaves [$net getName]]} { dict set own [$net getName] $net }
    }

    # A leaf of the registers
    set best ""
    dict for {name net} $own {
        set offset [offset_on $macro_pin $timer_pin $net $means]
        if {$best eq "" || $offset < [lindex $best 0]} { set best [list $offset $net] }
    }
    if {$best ne "" && [lindex $best 0] <= $limit} {
        lassign $best offset net
        $macro_pin connect $net
        return [list $net $offset "a leaf of its registers"]
    }

    # A leaf of others nearby
    set box   [$macro_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {$::env(DCC_SRAM_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
    set best ""
    dict for {name net} $leaves {
        set driver [net_driver $net]
        lassign [[$driver getInst] getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
        set offset [offset_on $macro_pin $timer_pin $net $means]
        if {$best eq "" || $offset < [lindex $best 0]} { set best [list $offset $net] }
    }
    if {$best eq ""} {
        utl::error FLW 912 "No free clock leaf lies within reach of [$macro getName]/clk$port."
    }
    lassign $best offset net
    $macro_pin connect $net
    return [list $net $offset "a leaf of other registers"]
}

set leaves [free_leaves [$block findInst $::dcc_clock_root]]

dict for {wrapper macro} [dcc_macro_rows] {
    foreach port {0 1} {
        set registers [dcc_read_registers $macro $port]
        if {![llength $registers]} {
            set requests [dcc_macro_pins $macro "addr${port}\\\[*"]
            foreach start [get_fanin -to $requests -startpoints_only] {
                foreach cell [get_cells -quiet -of_objects $start] {
                    lappend registers {*}[get_pins -quiet -of_objects $cell -filter "is_clock"]
                }
            }
        }
        if {![llength $registers]} {
            utl::error FLW 911 "[$macro getName] port $port has no read or request register."
        }
        lassign [join_sram_clock $macro $port $registers $leaves] net offset how
        puts [format "%s/clk%d joins %s, %s, %.3f ns from its %d registers" \
            [$macro getName] $port [$net getName] $how $offset [llength $registers]]
    }
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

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
