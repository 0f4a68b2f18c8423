# =============================================================================
# after_clock_tree.tcl : revision F write-only SRAM pins, then revision C's
# =============================================================================

source $::env(DCC_ROOT)/flow/macros.tcl
source $::env(DCC_ROOT)/flow/clock_report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(DCC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port gates on the tree
# -----------------------------------------------------------------------------

# clock_tree.tcl took each port gate's clock pin off the tree. Each gate is
# hung on the tree net, of those within reach that carry core_clk
# unInverted, that brings its subtree nearest to the registers it must meet
# at ss. For a port with read registers, the mean of those registers is
# brought to the median of core_clk's registers, for the tree's skew, and
# the routed repair brings the pin to them; aiming the pin at the median
# instead left the read registers 0.1 to 0.6 ns behind it (layout F4). A
# write-only port's pin (port 0 of the template and of both FFT banks) is
# brought to the mean of its request registers.
proc slow_arrival {pins} {
    set times [dcc_arrivals $pins core_clk slow]
    if {![llength $times]} { return "" }
    dcc_mean $times
}

proc gate_of {macro port} {
    set net [[$macro findITerm clk$port] getNet]
    for {set level 0} {$level < 12} {incr level} {
        set inst [[$net getFirstOutput] getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    utl::error FLW 917 "No clock gate ahead of [$macro getName]/clk$port."
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of the free core_clk tree, from the port through buffers and
# inverters alone and never behind a clock gate, with their driver's place
# and the arrival of core_clk's rising edge as a rising edge at the driver,
# so that inverted nets are left out.
proc tree_taps {} {
    set block [ord::get_db_block]
    set taps {}
    set nets [list [[$block findBTerm core_clk] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} continue
            set out [$inst findITerm X]
            if {$out eq "NULL"} { set out [$inst findITerm Y] }
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            lappend nets [$out getNet]
            set arrival [slow_arrival [get_pins [$inst getName]/[[$out getMTerm] getName]]]
            if {$arrival eq ""} continue
            lappend taps [list [$out getNet] {*}[centre $inst] $arrival]
        }
    }
    return $taps
}

set registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} { lappend registers $pin }
}
set times [lsort -real [dcc_arrivals $registers core_clk slow]]
set median [lindex $times [expr {[llength $times] / 2}]]
set taps [tree_taps]
puts [format "core_clk registers at ss %.3f to %.3f ns, median %.3f; %d tree nets to hang gates on." \
    [lindex $times 0] [lindex $times end] $median [llength $taps]]

# A gate hangs on a tree net within DCC_GATE_TAP_REACH um, or, through a
# tap buffer of its own beside the net's driver, on one within
# DCC_GATE_FAR_REACH um, since the nets early enough for a gate's lead lie
# in the trunk, up to 650 um from the macros at the die's edges (layout F3).
# Within 700 um three gates of layout F8 found only nets that left them
# 0.55 ns late or more.
# A tap buffer keeps the long wire off the trunk net.
proc hang {clock gate net x y buffered} {
    set block [ord::get_db_block]
    set name [$gate getName]_tap
    set buffer [$block findInst $name]
    if {$buffered} {
        if {$buffer eq "NULL"} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(DCC_GATE_TAP_BUFFER)] $name]
            set wire [odb::dbNet_create $block ${name}_clk]
            $wire setSigType CLOCK
            [$buffer findITerm X] connect $wire
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        $clock connect [[$buffer findITerm X] getNet]
    } else {
        $clock connect $net
    }
}

# The input pins on a tree net, which a tap's load would delay.
proc tap_loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    return $pins
}

proc unhang {clock gate} {
    $clock disconnect
    set buffer [[ord::get_db_block] findInst [$gate getName]_tap]
    if {$buffer ne "NULL"} { [$buffer findITerm A] disconnect }
}

proc drop_tap_buffer {gate} {
    set block [ord::get_db_block]
    set buffer [$block findInst [$gate getName]_tap]
    if {$buffer eq "NULL"} return
    set wire [[$buffer findITerm X] getNet]
    foreach iterm [$buffer getITerms] { $iterm disconnect }
    odb::dbInst_destroy $buffer
    if {$wire ne "NULL"} { odb::dbNet_destroy $wire }
}

set near_reach [expr {$::env(DCC_GATE_TAP_REACH) * $dbu}]
set far_reach  [expr {$::env(DCC_GATE_FAR_REACH) * $dbu}]
dict for {wrapper macro} [dcc_macro_rows] {
    foreach port {0 1} {
        set gate [gate_of $macro $port]
        set clock [$gate findITerm CLK]
        set home [$clock getNet]
        set read [llength [dcc_read_registers $macro $port]]
        if {$home ne "NULL"} {
            # Left on the tree by the builder: only a write-only port's gate
            # is moved, since the builder balanced the read ports itself.
            if {$read} continue
            $clock disconnect
        }
        # What is brought to the aim: a read port's read registers, which
        # the pin follows through the routed repair, or a write-only pin.
        set macro_pin [dcc_macro_pins $macro clk$port]
        if {$read} {
            set aim $median
            set kind median
            set steered [dcc_read_registers $macro $port]
            set what "read registers"
        } else {
            set aim [slow_arrival [dcc_sram_port_registers $macro $port]]
            set kind "request registers"
            set steered $macro_pin
            set what pin
        }

        # Candidates: net, driver place, distance, arrival, buffered
        lassign [centre $gate] gx gy
        set candidates {}
        foreach tap $taps {
            lassign $tap net x y arrival
            set distance [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$distance <= $near_reach} { lappend candidates [list $net $x $y $distance $arrival 0] }
            if {$distance <= $far_reach}  { lappend candidates [list $net $x $y $distance $arrival 1] }
        }
        if {$home ne "NULL"} { lappend candidates [list $home $gx $gy 0 "" 0] }
        if {![llength $candidates]} { utl::error FLW 921 "No tree net within reach of [$gate getName]." }

        # The gate's lead, on the nearest net
        set first [lindex [lsort -real -index 3 $candidates] 0]
        hang $clock $gate [lindex $first 0] 0 0 0
        estimate_parasitics -placement
        set lead [expr {[slow_arrival $steered] - [slow_arrival [get_pins [$gate getName]/CLK]]}]
        unhang $clock $gate

        # Ranked by the gate's clock arrival that each would give, from the
        # net's arrival, the wire and the tap buffer, against the aim less
        # the lead; the first few are tried by the pin's arrival.
        set want [expr {$aim - $lead}]
        set ranked {}
        foreach candidate $candidates {
            lassign $candidate net x y distance arrival buffered
            if {$arrival eq ""} {
                set guess $want
            } else {
                set um [expr {$distance / double($dbu)}]
                set guess [expr {$arrival + ($buffered ? $::env(DCC_GATE_TAP_BUFFER_DELAY) + 1e-4 * $um : 2e-4 * $um)}]
            }
            lappend ranked [list $guess {*}$candidate]
        }

        # A tap may not slow the tree it hangs on: the load that it adds
        # to the net's driver delays every register below that net. On
        # layout F5 two tap buffers on the net of a clkinv_2 in the trunk,
        # which the routed repair holds at its built strength, took the
        # 1,100 registers below it 0.18 ns past the median. Of the trials
        # that slow their net's own loads by at most DCC_GATE_TAP_SLOWDOWN
        # ns, the one nearest the aim is kept if it lies within
        # DCC_GATE_TAP_OFFSET ns, which the routed repair's sizes can still
        # take up. Otherwise every trial is judged by its offset plus its
        # slowing beyond that bound.
        #
        # The guess leaves out most of a long tap wire's delay, and for
        # three gates of layout F8 all trials came out 0.55 to 1.3 ns late.
        # Where no trial lies within DCC_GATE_TAP_OFFSET ns, the guesses are
        # corrected by the trials' median error and the next candidates by
        # the corrected guess are tried as well.
        set trials {}
        set errors {}
        set correction 0.0
        for {set round 0} {$round < 2} {incr round} {
            set order [lsort -real -index 0 [lmap candidate $ranked {
                list [expr {abs([lindex $candidate 0] + $correction - $want) + ([lindex $candidate 6] ? 0.02 : 0.0)}] {*}$candidate
            }]]
            set tried 0
            foreach candidate $order {
                if {$tried > $::env(DCC_GATE_TAP_TRIALS)} break
                lassign $candidate score guess net x y distance arrival buffered
                if {[dict exists $trials [list [$net getName] $buffered]]} continue
                incr tried
                set loads [tap_loads $net]
                set base [slow_arrival $loads]
                hang $clock $gate $net $x $y $buffered
                estimate_parasitics -placement
                set offset [expr {[slow_arrival $steered] - $aim}]
                set slowdown [expr {$base eq "" ? 0.0 : [slow_arrival $loads] - $base}]
                unhang $clock $gate
                estimate_parasitics -placement
                if {$arrival ne ""} { lappend errors [expr {$offset - ($guess - $want)}] }
                dict set trials [list [$net getName] $buffered] \
                    [list $net $offset [expr {$distance / double($dbu)}] $x $y $buffered $slowdown]
                puts [format "  trial %s%s: %s %+.3f ns, tree net's loads %+.3f ns" [$net getName] \
                    [expr {$buffered ? " (tap buffer)" : ""}] $what $offset $slowdown]
            }
            set best ""
            dict for {key entry} $trials {
                if {[lindex $entry 6] > $::env(DCC_GATE_TAP_SLOWDOWN)} continue
                if {$best eq "" || abs([lindex $entry 1]) < abs([lindex $best 1])} { set best $entry }
            }
            if {$best ne "" && abs([lindex $best 1]) <= $::env(DCC_GATE_TAP_OFFSET)} break
            set best ""
            set least ""
            dict for {key entry} $trials {
                set cost [expr {abs([lindex $entry 1]) + max(0.0, [lindex $entry 6] - $::env(DCC_GATE_TAP_SLOWDOWN))}]
                if {$best eq "" || $cost < $least} {
                    set best $entry
                    set least $cost
                }
            }
            if {$round || $least <= $::env(DCC_GATE_TAP_OFFSET) || ![llength $errors]} break
            set correction [lindex [lsort -real $errors] [expr {[llength $errors] / 2}]]
            puts [format "  guesses corrected by %+.3f ns" $correction]
        }
        lassign $best net offset distance x y buffered slowdown
        if {!$buffered} { drop_tap_buffer $gate }
        hang $clock $gate $net $x $y $buffered
        puts [format "%s on %s%s, %.0f um away: lead %.3f ns, %s %+.3f ns from the %s, tree net's loads %+.3f ns." \
            [$gate getName] [$net getName] [expr {$buffered ? " through a tap buffer" : ""}] \
            $distance $lead $what $offset $kind $slowdown]
    }
}
# The tap buffers get their supply pins from the power grid's rules.
global_connect
estimate_parasitics -placement

# A write-only pin that still leads its request registers gets a delay cell,
# as revision C's script gives a leading pin of a read port.
dict for {wrapper macro} [dcc_macro_rows] {
    foreach port {0 1} {
        if {[llength [dcc_read_registers $macro $port]]} continue
        set requests [dcc_sram_port_registers $macro $port]
        set offset [expr {[slow_arrival [dcc_macro_pins $macro clk$port]] - [slow_arrival $requests]}]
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
            set result [expr {[slow_arrival [dcc_macro_pins $macro clk$port]] - [slow_arrival $requests]}]
            if {$best eq "" || abs($result) < abs([lindex $best 1])} { set best [list $cell $result] }
        }
        $delay swapMaster [$db findMaster [lindex $best 0]]
        estimate_parasitics -placement
        set_dont_touch [$delay getName]
        puts [format "%s/clk%d led its request registers by %.3f ns, %s before it leaves %+.3f ns." \
            [$macro getName] $port [expr {-$offset}] [lindex $best 0] [lindex $best 1]]
    }
}
detailed_placement

# The port nets were held from the builder only. Revision C's script may
# give a pin that leads its registers a delay cell on the pin's own net.
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^u_[a-z0-9_]+_ram_clk[01](_leaf|_pin)?[0-9]*$} [$net getName]]} {
        unset_dont_touch [get_nets [$net getName]]
    }
}

# -----------------------------------------------------------------------------
# Revision C's port buffers, SRAM read ports and timing repair
# -----------------------------------------------------------------------------

source $::env(DCC_HOOKS)/after_clock_tree.tcl

# -----------------------------------------------------------------------------
# Port clock gates
# -----------------------------------------------------------------------------

# Each gate's lead over its macro pin, and each pin against the registers
# that it must follow: the read registers, or the request registers of a
# write-only port.
puts [format "%-34s %-5s %6s %6s %6s %7s" "port gate" corner gate pin follow offset]
dict for {wrapper macro} [dcc_macro_rows] {
    foreach port {0 1} {
        set gate [gate_of $macro $port]
        set followers [dcc_sram_port_registers $macro $port]
        foreach corner $::env(CORNERS) {
            set gate_time [dcc_mean [dcc_arrivals [get_pins [$gate getName]/CLK] core_clk $corner]]
            set pin_time  [dcc_mean [dcc_arrivals [dcc_macro_pins $macro clk$port] core_clk $corner]]
            set follow    [dcc_mean [dcc_arrivals $followers core_clk $corner]]
            puts [format "%-34s %-5s %6.3f %6.3f %6.3f %+7.3f" "$wrapper clk$port" $corner \
                $gate_time $pin_time $follow [expr {$pin_time - $follow}]]
        }
    }
}
