# =============================================================================
# eco.tcl : revision F routed repair, revision E's with gated SRAM ports
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DCC_SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# The router's own extraction read hold at the SRAM pins up to 50 ps away
# from sign-off on R8, where OpenROAD's extraction with the same rules and
# cut resistances equals it (runs/correlation.rst). Each corner is therefore
# extracted by OpenROAD from a DEF of the design as it stands, with the
# kit's maximum rules at the slow corner and the minimum rules at the fast.
# The cut resistances are set in this session too, for the tree repair's
# own extraction.
proc extract_corners {stem} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::env(DCC_CUT_RESISTANCE) {
        [$tech findLayer $layer] setResistance $ohms
    }
    set def $::env(RESULTS_DIR)/${stem}.def
    write_def $def
    set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
    foreach corner $::env(CORNERS) {
        set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
        exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
            EXTRACT_RULES=[dict get $::env(DCC_RCX_RULES) $corner] \
            $::env(DCC_EXTRACTOR) -no_splash -exit $::env(DCC_HOOKS)/extract.tcl \
            > $::env(RESULTS_DIR)/${stem}_$corner.log 2>@1
        read_spef -corner $corner $spef
    }
    file delete $def
}

proc eco_figures {label} {
    foreach corner $::env(CORNERS) {
        puts [format "%-6s %-5s setup %.3f ns, hold %.3f ns, setup TNS %.3f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
            [sta::total_negative_slack -max -corner $corner]]
    }
    puts [format "%-6s slew violations %d, capacitance violations %d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

extract_corners 5_4_eco_before
eco_figures before
report_check_types -max_slew -max_capacitance -violators

# -----------------------------------------------------------------------------
# Repair rounds
# -----------------------------------------------------------------------------

# Each net is known by its pins, with their cells' masters and places, so
# that a net whose pins were added, removed, resized or moved is found.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

# An SRAM output pin's load limit is not mended by the repair, which leaves
# the nets of macro pins alone, and one read-data net came out 1.5% over
# (run K1). Such a pin gets a buffer of its own beside it, which then drives
# the net.
proc buffer_macro_outputs {} {
    set block [ord::get_db_block]
    with_output_to_variable report { report_check_types -max_capacitance -violators }
    set count 0
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> inst_name pin_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $pin_name]
        set box [$iterm getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set net [$iterm getNet]
        insert_buffer -net [$net getName] -location $location \
            -buffer_cell $::env(DCC_MACRO_OUTPUT_CELL) -buffer_name macro_output_buffer \
            -net_name [$net getName]_buffered
        incr count
    }
    utl::info FLW 951 "$count SRAM output pins over their load limit buffered."
}

proc hold_or_setup_missed {} {
    foreach corner $::env(CORNERS) {
        if {[sta::worst_slack -max -corner $corner] < 0 ||
            [sta::worst_slack -min -corner $corner] < $::env(HOLD_SLACK_MARGIN)} {
            return 1
        }
    }
    return 0
}

# One round: repair on the current parasitics, legalize the cells that it
# added or resized, and reroute the nets whose pins changed.
proc repair_round {label route_args} {
    set block [ord::get_db_block]
    set pins_before {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins_before [$net getName] [net_pins $net]
    }
    set masters_before {}
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental

    # The repair leaves the nets of a port held by case analysis alone, but
    # the slew limit holds on them too. scan_mode reaches every clock gate
    # and reset bypass, so its hold is lifted for the repair alone.
    unset_case_analysis [get_ports scan_mode]
    eco_figures $label
    repair_design -slew_margin $::env(DCC_ECO_SLEW_MARGIN) -cap_margin $::env(DCC_ECO_CAP_MARGIN)
    buffer_macro_outputs
    set_case_analysis 0 [get_ports scan_mode]

    # Timing repair only where the extracted layout misses or holds with less
    # than the hold margin, so that a clean design keeps its wires. Sign-off
    # read a hold path into an SRAM address pin 50 ps worse than this
    # extraction before fill (R8). The margin now covers only what the
    # placement estimate may still read too well.
    set missed [hold_or_setup_missed]
    if {$missed} {
        repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN)

        # Hold buffers are weak delay cells, and one left a 0.99 ns edge on
        # the wire to an SRAM data pin (R8), so slews are mended again.
        unset_case_analysis [get_ports scan_mode]
        repair_design -slew_margin $::env(DCC_ECO_SLEW_MARGIN) -cap_margin $::env(DCC_ECO_CAP_MARGIN)
        set_case_analysis 0 [get_ports scan_mode]
    }

    # Cells that the repair left as they were are locked, so that only new
    # and resized cells move. Antenna diodes stay free: the antenna repair
    # placed one against a tie cell's padding (layouts L6 and trial T2),
    # which a locked diode would leave failing the placement check.
    source $::env(DCC_ROOT)/flow/padding.tcl
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} continue
        if {[string match *diode* [[$inst getMaster] getName]]} continue
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # A larger cell can find no room among the locked cells. The design is
    # then legalized again as a whole, and every net whose pins moved is
    # rerouted below.
    if {[catch {check_placement -verbose}]} {
        detailed_placement
        check_placement -verbose
    }

    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
        incr changed
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO round $label, nets rerouted: $changed"

    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
    detailed_route {*}$route_args

    # Rerouted long nets can break the antenna rule again.
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route {*}$route_args
    }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}

remove_fillers
repair_round free $route_args

# -----------------------------------------------------------------------------
# Clock tree on extracted wires
# -----------------------------------------------------------------------------

# The tree is balanced on estimates and evened out again on the extracted
# wires of the slow corner, and a second repair round mends what that moved.
# On layout E2 the repair met the late subtree of an SRAM port, which it may
# not touch, by slowing the trunk: the core_clk pin buffer went from
# clkbuf_16 to clkbuf_8 and the mean insertion rose by 0.4 ns. The trunk is
# therefore held at its built strength, and within each SRAM port subtree
# only the leaves are held, since they keep the clock pin level with its
# read registers. The port buffer and the cells between it and the leaves
# may be sized, which moves the pin and its registers together.
proc clock_cell {inst} {
    regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]
}

proc drives_sink {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match *clkp* [$master getName]])} {
            return 1
        }
    }
    return 0
}

set port_cells {}
set port_buffers {}
set held 0
foreach buffer [$block getInsts] {
    if {![string match u_*_ram_clk?_buffer* [$buffer getName]]} continue
    lappend port_buffers $buffer
    unset_dont_touch [get_cells [$buffer getName]]
    set nets [list [[$buffer findITerm X] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![clock_cell $inst]} continue
            dict set port_cells [$inst getName] 1
            set out [$inst findITerm X]
            if {$out eq "NULL"} { set out [$inst findITerm Y] }
            if {[drives_sink [$out getNet]]} {
                set_dont_touch [get_cells [$inst getName]]
                set_dont_touch [get_nets [[$out getNet] getName]]
                incr held
            } else {
                lappend nets [$out getNet]
            }
        }
    }
}
utl::info FLW 950 "$held leaf cells of the SRAM port subtrees held for the tree repair."

set trunk {}
foreach inst [$block getInsts] {
    if {![clock_cell $inst] || [dict exists $port_cells [$inst getName]]} continue
    if {[lsearch -exact $port_buffers $inst] >= 0} continue
    set out [$inst findITerm X]
    if {$out eq "NULL"} { set out [$inst findITerm Y] }
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    if {[$net getSigType] ne "CLOCK" || [drives_sink $net]} continue
    if {[$inst isDoNotTouch]} continue
    set_dont_touch [get_cells [$inst getName]]
    lappend trunk $inst
}
utl::info FLW 952 "[llength $trunk] trunk cells held at their built strength for the tree repair."

source $::env(DCC_TOOLS)/tree.tcl
layout_even_tree $::env(DCC_CLOCK_SKEW) [dict get $::env(DCC_RCX_RULES) slow]
foreach inst $trunk {
    unset_dont_touch [get_cells [$inst getName]]
}
foreach buffer $port_buffers {
    set_dont_touch [get_cells [$buffer getName]]
}
extract_corners 5_4_eco_tree
eco_figures tree

# -----------------------------------------------------------------------------
# Leaf cells on extracted wires
# -----------------------------------------------------------------------------

# The tree repair left the held SRAM subtrees as built, and leaves of one or
# two spare flops far out as they were (trial D4: 0.17 ns after the median).
# A port's read registers may also lie on both sides of its macro, and the
# held subtree then reaches them over branches of up to 460 um, which
# routing slowed by 0.1 ns more than the estimate foresaw (trial D1).
#
# With DCC_CLOCK_LEAF_CELLS each leaf cell whose registers lie more than
# DCC_CLOCK_LEAF_BAND ns from the median of core_clk, and then each leaf
# cell of an SRAM port's subtree, is sized again on the slow corner's
# extraction, among the cells of its own polarity, towards that median.
# Each SRAM pin's own leaf cell is sized last, towards the middle of the
# port's read registers, since the other sizes move it (trial D8). A delay
# cell in series adds at least 0.17 ns, where sizes step by a few tens of
# picoseconds. No size may slow a register's clock edge beyond
# DCC_CLOCK_LEAF_SLEW ns. The sized cells are no longer held, so that the
# repair round can legalize them (held cells were left overlapping their
# neighbours in trial D7), and it then routes them.
source $::env(DCC_ROOT)/flow/macros.tcl
source $::env(DCC_ROOT)/flow/clock_report.tcl

proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { utl::error FLW 996 "No clock arrival at [get_full_name $pin]." }
    return $value
}

proc late_slew {pin} {
    set value [get_property $pin slew_max]
    if {![string is double -strict $value]} { utl::error FLW 995 "No clock slew at [get_full_name $pin]." }
    return $value
}

set ::slew_only_pins {}

# Distance of the loads from the aim, or of the pin from the middle of the
# registers.
proc leaf_cost {loads aim registers} {
    if {$aim eq "middle"} {
        set times [lmap register $registers { late_arrival $register }]
        set aim [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    }
    set worst 0.0
    # Pins whose slew is bounded but whose arrival is not aimed: a port
    # gate's clock pin while its tap buffer is sized.
    foreach pin $::slew_only_pins {
        if {[late_slew $pin] > $::env(DCC_CLOCK_LEAF_SLEW)} { return 1e9 }
    }
    foreach load $loads {
        if {[late_slew $load] > $::env(DCC_CLOCK_LEAF_SLEW)} { return 1e9 }
        set worst [expr {max($worst, abs([late_arrival $load] - $aim))}]
    }
    return $worst
}

# Sizes one leaf cell for the least cost and returns 1 if it changed. Of
# the sizes within 5 ps of the least cost the smallest is taken, because
# the layout has little area to spare. A cell is left as it is where every
# size breaks the slew bound, which took a leaf of five spare flops 1.3 ns
# late (trial D15).
proc size_leaf {leaf loads aim {registers {}}} {
    set db [ord::get_db]
    set master [[$leaf getMaster] getName]
    set inverting [regexp {__(clk)?inv} $master]
    unset_dont_touch [get_cells [$leaf getName]]
    set tried {}
    foreach cell [concat $master $::env(DCC_CLOCK_LEAF_CELLS)] {
        if {[dict exists $tried $cell] || [regexp {__(clk)?inv} $cell] != $inverting} continue
        $leaf swapMaster [$db findMaster $cell]
        set area [expr {[[$db findMaster $cell] getWidth] * [[$db findMaster $cell] getHeight]}]
        dict set tried $cell [list [leaf_cost $loads $aim $registers] $area]
    }
    set least [tcl::mathfunc::min {*}[lmap {cell figures} $tried { lindex $figures 0 }]]
    set best $master
    if {$least >= 1e9} {
        $leaf swapMaster [$db findMaster $master]
        return 0
    }
    dict for {cell figures} $tried {
        lassign $figures cost area
        set kept [dict get $tried $best]
        if {$cost > $least + 0.005} continue
        if {[lindex $kept 0] > $least + 0.005 || $area < [lindex $kept 1]} { set best $cell }
    }
    $leaf swapMaster [$db findMaster $best]
    return [expr {$best ne $master}]
}

# Register clock pins by the leaf cell that drives them.
set ::leaf_masters {__(clk)?(buf|inv|dlybuf|dlygate)}
proc leaf_loads {pins} {
    set leaves {}
    foreach pin $pins {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[regexp $::leaf_masters [[$inst getMaster] getName]]} { dict lappend leaves $inst $pin }
    }
    return $leaves
}

proc port_spread {pin registers} {
    set times [lmap register $registers { late_arrival $register }]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set arrival [late_arrival $pin]
    return [format "registers %.3f to %.3f, pin %+.3f" $low $high [expr {max($high - $arrival, $arrival - $low)}]]
}

set resized 0
if {$::env(DCC_CLOCK_LEAF_CELLS) ne ""} {
    set pins {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} { lappend pins $pin }
    }
    set times [lsort -real [lmap pin $pins { late_arrival $pin }]]
    set median [lindex $times [expr {[llength $times] / 2}]]
    puts [format "core_clk registers %.3f to %.3f, median %.3f ns" [lindex $times 0] [lindex $times end] $median]

    # SRAM port subtrees towards the median. The tree repair may size a
    # port subtree's upper cells, but kept no round that did on layout E4,
    # where the subtree of u_fft0_ram port 1 lay 0.18 ns after the median.
    # Each upper cell, from the port buffer down, is sized among the cells of
    # its polarity for the least distance of the port's registers from the
    # median, which moves the clock pin with them. The leaf sizes below then
    # trim each port, and the pin's own leaf is sized last.
    dict for {wrapper macro} [dcc_macro_rows] {
        foreach port {0 1} {
            set buffer ""
            foreach candidate $port_buffers {
                if {[string match ${wrapper}_clk${port}_buffer* [$candidate getName]]} { set buffer $candidate }
            }
            if {$buffer eq ""} continue
            # A write-only port's buffer drives its pin alone, which is aimed
            # at the mean of the port's request registers on the free clock.
            set followers [dcc_read_registers $macro $port]
            set aim $median
            if {![llength $followers]} {
                set followers [dcc_macro_pins $macro clk$port]
                set requests [dcc_sram_port_registers $macro $port]
                set aim [expr {[tcl::mathop::+ {*}[lmap register $requests { late_arrival $register }]] / [llength $requests]}]
            }
            # Revision F: the gate's tap buffer, which stands above the gate
            # and drives it alone, is sized first. On layout F5 the port
            # buffer alone, already the largest cell, left port 1 of the
            # capture memory 0.25 ns ahead of the median once routed.
            set upper {}
            set gate_net [[$buffer findITerm A] getNet]
            if {$gate_net ne "NULL" && [$gate_net getFirstOutput] ne "NULL"} {
                set tap [[ord::get_db_block] findInst [[[$gate_net getFirstOutput] getInst] getName]_tap]
                if {$tap ne "NULL"} { lappend upper $tap }
            }
            lappend upper $buffer
            set nets [list [[$buffer findITerm X] getNet]]
            while {[llength $nets]} {
                set nets [lassign $nets net]
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] || ![clock_cell [$iterm getInst]]} continue
                    set inst [$iterm getInst]
                    set out [$inst findITerm X]
                    if {$out eq "NULL"} { set out [$inst findITerm Y] }
                    if {[drives_sink [$out getNet]]} continue
                    lappend upper $inst
                    lappend nets [$out getNet]
                }
            }
            set times [lmap register $followers { late_arrival $register }]
            set before [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $aim}]
            foreach inst $upper {
                set ::slew_only_pins {}
                if {[string match *_tap [$inst getName]]} {
                    set ::slew_only_pins [get_pins [[[$gate_net getFirstOutput] getInst] getName]/CLK]
                }
                incr resized [size_leaf $inst $followers $aim]
            }
            set ::slew_only_pins {}
            set_dont_touch [get_cells [$buffer getName]]
            set times [lmap register $followers { late_arrival $register }]
            puts [format "%s/clk%d subtree, %d upper cells: %d sinks %+.3f from the aim, then %+.3f." \
                [$macro getName] $port [llength $upper] [llength $followers] $before \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $aim}]]
        }
    }

    # Leaves of the SRAM port subtrees, sized last
    set port_leaves {}
    dict for {wrapper macro} [dcc_macro_rows] {
        foreach port {0 1} {
            lappend port_leaves {*}[dict keys [leaf_loads [dcc_sram_port_registers $macro $port]]]
        }
    }

    set outliers 0
    dict for {leaf loads} [leaf_loads $pins] {
        if {$leaf in $port_leaves} continue
        set far 0
        foreach load $loads {
            if {abs([late_arrival $load] - $median) > $::env(DCC_CLOCK_LEAF_BAND)} { set far 1; break }
        }
        if {!$far} continue
        incr outliers
        incr resized [size_leaf $leaf $loads $median]
    }

    # SRAM port leaves towards the median, then each pin's own leaf
    dict for {wrapper macro} [dcc_macro_rows] {
        foreach port {0 1} {
            set registers [dcc_read_registers $macro $port]
            set followers [dcc_sram_port_registers $macro $port]
            set pin [dcc_macro_pins $macro clk$port]
            set before [expr {[llength $registers] ? [port_spread $pin $registers] : ""}]
            dict for {leaf loads} [leaf_loads $followers] {
                incr resized [size_leaf $leaf $loads $median]
            }
            if {![llength $registers]} continue
            set net [[$macro findITerm clk$port] getNet]
            set leaf [[$net getFirstOutput] getInst]
            if {[llength [$net getITerms]] == 2 && [regexp $::leaf_masters [[$leaf getMaster] getName]]} {
                incr resized [size_leaf $leaf $pin middle $registers]
            }
            puts "[$macro getName]/clk$port $before; after sizing [port_spread $pin $registers]."
        }
    }

    set times [lsort -real [lmap pin $pins { late_arrival $pin }]]
    puts [format "%d leaves beyond %.3f ns of the median; core_clk registers now %.3f to %.3f ns" \
        $outliers $::env(DCC_CLOCK_LEAF_BAND) [lindex $times 0] [lindex $times end]]
}
utl::info FLW 997 "$resized clock leaf cells sized on extracted wires."

# The tree repair and the sizes can move hold and setup by tens of
# picoseconds.
if {$resized || [hold_or_setup_missed]} {
    repair_round second $route_args
}

# -----------------------------------------------------------------------------
# SRAM pins on the rerouted wires
# -----------------------------------------------------------------------------

# The second round reroutes the sized cells, and on layout F9 five pins then
# lay 0.11 to 0.23 ns from a register that they must meet: read pins whose
# leaf could be slowed no further within the slew bound, and write-only pins
# driven by their port buffer alone. On the extraction after that round, a
# pin more than DCC_SRAM_TRIM_BAND ns from the farthest of its registers is
# trimmed towards their middle. An early pin gets a delay cell of
# DCC_SRAM_TRIM_CELLS ahead of the cell that drives it, which keeps that
# cell's edge at the pin, and a late pin's driver is sized among faster
# cells.
proc trim_delay {driver pin registers} {
    set db [ord::get_db]
    set input [[$driver findITerm A] getNet]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {[[$driver getBBox] xMin] / double($dbu)}] [expr {[[$driver getBBox] yMin] / double($dbu)}]]
    set cells $::env(DCC_SRAM_TRIM_CELLS)
    set name [$driver getName]_trim
    set delay [insert_buffer -net [$input getName] -load_pins [get_pins [$driver getName]/A] \
        -buffer_cell [lindex $cells 0] -location $location -buffer_name $name -net_name ${name}_clk]
    set ::slew_only_pins [get_pins [$driver getName]/A]
    set best ""
    foreach cell $cells {
        $delay swapMaster [$db findMaster $cell]
        set cost [leaf_cost $pin middle $registers]
        if {$best eq "" || $cost < [lindex $best 1]} { set best [list $cell $cost] }
    }
    set ::slew_only_pins {}
    $delay swapMaster [$db findMaster [lindex $best 0]]
    set_dont_touch [get_cells [$delay getName]]
}

set trimmed 0
if {$::env(DCC_SRAM_TRIM_CELLS) ne ""} {
    extract_corners 5_4_eco_trim
    dict for {wrapper macro} [dcc_macro_rows] {
        foreach port {0 1} {
            set registers [dcc_read_registers $macro $port]
            if {![llength $registers]} { set registers [dcc_sram_port_registers $macro $port] }
            set pin [dcc_macro_pins $macro clk$port]
            set times [lmap register $registers { late_arrival $register }]
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set arrival [late_arrival $pin]
            if {max($arrival - $low, $high - $arrival) <= $::env(DCC_SRAM_TRIM_BAND)} continue
            set before [port_spread $pin $registers]
            set driver [[[[$macro findITerm clk$port] getNet] getFirstOutput] getInst]
            if {$arrival < ($low + $high) / 2.0} {
                trim_delay $driver $pin $registers
            } else {
                size_leaf $driver $pin middle $registers
                set_dont_touch [get_cells [$driver getName]]
            }
            incr trimmed
            puts "[$macro getName]/clk$port $before; trimmed [port_spread $pin $registers]."
        }
    }
}
utl::info FLW 994 "$trimmed SRAM clock pins trimmed on extracted wires."
if {$trimmed} {
    repair_round trim $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Balance on the final wires
# -----------------------------------------------------------------------------

# On layout F11 the trim left three SRAM pins outside the clock check's
# 0.1 ns: a read pin whose leaves could not reach its pin within the slew
# bound, and two write-only pins whose request registers hung under one
# free subtree that lay 0.16 ns ahead of the median. With
# DCC_SRAM_BALANCE_BAND set, the layout is filled and extracted as it
# stands, and then:
# - each cell of the free tree whose registers all lie more than
#   DCC_CLOCK_LEAF_BAND ns to one side of the median is sized towards it,
#   from the root down, for the least distance of the SRAM pins beyond the
#   check's band first and of its registers from the median next, with no
#   register's clock slew beyond DCC_CLOCK_LEAF_SLEW ns nor its own output
#   slower than it was;
# - each pin more than DCC_SRAM_BALANCE_BAND ns from the farthest of its
#   registers is balanced: a read pin by its own leaf and its register
#   leaves chosen together, a write-only pin by the sizes of its gate's tap
#   buffer and of its port buffer and, if that is not enough, by one of
#   DCC_SRAM_BALANCE_CELLS ahead of the port buffer;
# and a change is kept only where it brings the pin nearer. A last repair
# round then legalizes and routes what changed. The registers are those
# that the clock check takes, read registers or, for a write-only pin, the
# registers of all its request inputs.

# Registers that each SRAM clock pin is held to, as the clock check takes
# them: those that read its data or, for a write-only port, those that
# drive its select, write, mask, address and data pins.
proc balance_registers {macro port} {
    set registers [dcc_read_registers $macro $port]
    if {[llength $registers]} { return $registers }
    set inputs {}
    foreach pattern [list csb$port web$port "wmask${port}\\\[*" "addr${port}\\\[*" "din${port}\\\[*"] {
        lappend inputs {*}[dcc_macro_pins $macro $pattern]
    }
    foreach start [get_fanin -to $inputs -startpoints_only] {
        foreach cell [get_cells -quiet -of_objects $start] {
            if {[get_property $cell is_macro]} continue
            lappend registers {*}[get_pins -quiet -of_objects $cell -filter "is_clock"]
        }
    }
    return [lsort -unique $registers]
}

# Distance of a pin from the farthest of its registers.
proc pin_worst {pin registers} {
    set times [lmap register $registers { late_arrival $register }]
    set arrival [late_arrival $pin]
    return [expr {max($arrival - [tcl::mathfunc::min {*}$times], [tcl::mathfunc::max {*}$times] - $arrival)}]
}

# Sum of the distances beyond the band over all fourteen pins.
proc pins_excess {} {
    set excess 0.0
    foreach entry $::balance_pins {
        lassign $entry name pin registers
        set excess [expr {$excess + max(0.0, [pin_worst $pin $registers] - $::env(DCC_SRAM_TRIM_BAND))}]
    }
    return $excess
}

proc balance_report {label} {
    foreach entry $::balance_pins {
        lassign $entry name pin registers
        set times [lmap register $registers { late_arrival $register }]
        puts [format "%-8s %-28s pin %.3f, %2d registers %.3f to %.3f, worst %.3f" $label $name \
            [late_arrival $pin] [llength $registers] [tcl::mathfunc::min {*}$times] \
            [tcl::mathfunc::max {*}$times] [pin_worst $pin $registers]]
    }
}

# Register clock pins below a clock cell, through buffers, inverters and
# clock gates; SRAM pins are left out.
proc balance_cell_output {inst} {
    foreach name {X Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc balance_sinks {inst} {
    set sinks {}
    set nets [list [balance_cell_output $inst]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} continue
            if {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)|dlclkp} [$master getName]]} {
                lappend nets [balance_cell_output $load]
            } else {
                lappend sinks [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# Cost of a size: the pins' distance beyond the band first, then the
# registers' farthest distance from the aim. Any register or input below
# the cell past the slew bound rules the size out.
proc output_slew {inst} {
    set slew 0.0
    foreach iterm [[balance_cell_output $inst] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set slew [expr {max($slew, [late_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
    }
    return $slew
}

proc balance_cost {inst sinks aim bound} {
    if {[output_slew $inst] > $bound} { return {1e9 1e9} }
    set worst 0.0
    foreach sink $sinks {
        if {[late_slew $sink] > $::env(DCC_CLOCK_LEAF_SLEW)} { return {1e9 1e9} }
        set worst [expr {max($worst, abs([late_arrival $sink] - $aim))}]
    }
    return [list [format %.4f [pins_excess]] $worst]
}

proc balance_size {inst sinks aim} {
    set db [ord::get_db]
    set master [[$inst getMaster] getName]
    set inverting [regexp {__(clk)?inv} $master]
    set bound [expr {max($::env(DCC_CLOCK_LEAF_SLEW), [output_slew $inst])}]
    set best [list $master [balance_cost $inst $sinks $aim $bound]]
    foreach cell $::env(DCC_CLOCK_LEAF_CELLS) {
        if {$cell eq $master || [regexp {__(clk)?inv} $cell] != $inverting} continue
        $inst swapMaster [$db findMaster $cell]
        set cost [balance_cost $inst $sinks $aim $bound]
        lassign $cost excess worst
        lassign [lindex $best 1] best_excess best_worst
        if {$excess < $best_excess || ($excess == $best_excess && $worst < $best_worst - 0.005)} {
            set best [list $cell $cost]
        }
    }
    $inst swapMaster [$db findMaster [lindex $best 0]]
    return [expr {[lindex $best 0] ne $master}]
}

# A read port's pin leaf and register leaves are chosen together: for each
# size of the pin's own leaf, each register leaf is sized towards the pin,
# and the sizes with the least distance are kept if they are nearer than
# the layout as found.
proc swap_cell {inst cell} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
}

proc polarity_cells {inst} {
    set master [[$inst getMaster] getName]
    set inverting [regexp {__(clk)?inv} $master]
    set cells [list $master]
    foreach cell $::env(DCC_CLOCK_LEAF_CELLS) {
        if {$cell ne $master && [regexp {__(clk)?inv} $cell] == $inverting} { lappend cells $cell }
    }
    return $cells
}

proc balance_read_port {name pin registers} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set pin_leaf [[$net getFirstOutput] getInst]
    if {[llength [$net getITerms]] != 2 || ![regexp $::leaf_masters [[$pin_leaf getMaster] getName]]} {
        return 0
    }
    set held [$pin_leaf isDoNotTouch]
    if {$held} { unset_dont_touch [get_cells [$pin_leaf getName]] }
    set leaves [leaf_loads $registers]
    set bound [expr {max($::env(DCC_CLOCK_LEAF_SLEW), [late_slew $pin])}]
    set found [list [pin_worst $pin $registers] [[$pin_leaf getMaster] getName] \
                   [dict map {leaf loads} $leaves { [$leaf getMaster] getName }]]
    set best $found
    foreach cell [polarity_cells $pin_leaf] {
        swap_cell $pin_leaf $cell
        if {[late_slew $pin] > $bound} continue
        set aim [late_arrival $pin]
        dict for {leaf loads} $leaves {
            size_leaf $leaf $loads $aim
        }
        set worst [pin_worst $pin $registers]
        if {$worst < [lindex $best 0] - 0.002} {
            set best [list $worst $cell [dict map {leaf loads} $leaves { [$leaf getMaster] getName }]]
        }
    }
    lassign $best worst cell sizes
    swap_cell $pin_leaf $cell
    dict for {leaf master} $sizes { swap_cell $leaf $master }
    if {$held} { set_dont_touch [get_cells [$pin_leaf getName]] }
    return [expr {$best ne $found}]
}

# A write-only port's pin is moved by the sizes of the gate's tap buffer
# and of the port buffer, and where that is not enough by a cell of
# DCC_SRAM_BALANCE_CELLS ahead of the port buffer. A change is kept only if
# the pin comes nearer the middle of its registers.
proc balance_write_port {name pin registers} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set buffer [[$net getFirstOutput] getInst]
    set chain {}
    set gate_net [[$buffer findITerm A] getNet]
    set gate [[$gate_net getFirstOutput] getInst]
    if {[string match *dlclkp* [[$gate getMaster] getName]]} {
        set tap [[ord::get_db_block] findInst [$gate getName]_tap]
        if {$tap ne "NULL"} { lappend chain $tap }
    }
    lappend chain $buffer
    set changed 0
    foreach inst $chain {
        set held [$inst isDoNotTouch]
        if {$held} { unset_dont_touch [get_cells [$inst getName]] }
        set bound [expr {max($::env(DCC_CLOCK_LEAF_SLEW), [late_slew $pin], [output_slew $inst])}]
        set best [list [pin_worst $pin $registers] [[$inst getMaster] getName]]
        set found $best
        foreach cell [polarity_cells $inst] {
            swap_cell $inst $cell
            if {[late_slew $pin] > $bound || [output_slew $inst] > $bound} continue
            set worst [pin_worst $pin $registers]
            if {$worst < [lindex $best 0] - 0.002} { set best [list $worst $cell] }
        }
        swap_cell $inst [lindex $best 1]
        if {$best ne $found} { incr changed }
        if {$held} { set_dont_touch [get_cells [$inst getName]] }
    }
    if {[pin_worst $pin $registers] <= $::env(DCC_SRAM_BALANCE_BAND)} { return $changed }

    # A cell in series ahead of the port buffer, kept only if nearer.
    set before [pin_worst $pin $registers]
    set bound [expr {max($::env(DCC_CLOCK_LEAF_SLEW), [late_slew $pin])}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {[[$buffer getBBox] xMin] / double($dbu)}] [expr {[[$buffer getBBox] yMin] / double($dbu)}]]
    set trim_name [$buffer getName]_trim
    set delay [insert_buffer -net [$gate_net getName] -load_pins [get_pins [$buffer getName]/A] \
        -buffer_cell [lindex $::env(DCC_SRAM_BALANCE_CELLS) 0] -location $location \
        -buffer_name $trim_name -net_name ${trim_name}_clk]
    set best [list $before ""]
    foreach cell $::env(DCC_SRAM_BALANCE_CELLS) {
        swap_cell $delay $cell
        if {[late_slew $pin] > $bound || [output_slew $delay] > $::env(DCC_CLOCK_LEAF_SLEW)} continue
        set worst [pin_worst $pin $registers]
        if {$worst < [lindex $best 0] - 0.002} { set best [list $worst $cell] }
    }
    if {[lindex $best 1] eq ""} {
        # No cell brings the pin nearer: the port buffer takes the gate's
        # net again.
        set inner [[$delay findITerm X] getNet]
        [$buffer findITerm A] disconnect
        foreach iterm [$delay getITerms] { $iterm disconnect }
        [$buffer findITerm A] connect $gate_net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $inner
        return $changed
    }
    swap_cell $delay [lindex $best 1]
    set_dont_touch [get_cells [$delay getName]]
    return [incr changed]
}

if {$::env(DCC_SRAM_BALANCE_BAND) ne ""} {
    extract_corners 5_4_eco_balance
    set ::balance_pins {}
    dict for {wrapper macro} [dcc_macro_rows] {
        foreach port {0 1} {
            lappend ::balance_pins [list [$macro getName]/clk$port [dcc_macro_pins $macro clk$port] \
                                         [balance_registers $macro $port]]
        }
    }

    balance_report start

    set pins {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} { lappend pins $pin }
    }
    set times [lsort -real [lmap pin $pins { late_arrival $pin }]]
    set median [lindex $times [expr {[llength $times] / 2}]]
    puts [format "core_clk registers %.3f to %.3f, median %.3f ns" [lindex $times 0] [lindex $times end] $median]

    # Subtrees of the free tree whose registers all lie beyond the band on one
    # side of the median, from the root down.
    set balanced 0
    set root [get_property [lindex [get_property [get_clocks core_clk] sources] 0] full_name]
    set nets [list [[$block findBTerm $root] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![clock_cell $inst]} continue
            set out [balance_cell_output $inst]
            if {$out eq "NULL"} continue
            lappend nets $out
            if {[$inst isDoNotTouch] || [string match u_*_ram_clk* [$inst getName]]} continue
            set sinks [balance_sinks $inst]
            if {![llength $sinks]} continue
            set times [lmap sink $sinks { late_arrival $sink }]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            if {$high >= $median - $::env(DCC_CLOCK_LEAF_BAND) && $low <= $median + $::env(DCC_CLOCK_LEAF_BAND)} continue
            set before [[$inst getMaster] getName]
            if {[balance_size $inst $sinks $median]} {
                incr balanced
                set times [lmap sink $sinks { late_arrival $sink }]
                puts [format "%s %s to %s: %d registers %.3f..%.3f, now %.3f..%.3f, excess %.4f" [$inst getName] \
                    $before [[$inst getMaster] getName] [llength $sinks] $low $high \
                    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [pins_excess]]
            }
        }
    }
    utl::info FLW 993 "$balanced subtrees of the free tree sized towards the median."
    balance_report subtree

    set balanced_pins 0
    foreach entry $::balance_pins {
        lassign $entry name pin registers
        set before [pin_worst $pin $registers]
        if {$before <= $::env(DCC_SRAM_BALANCE_BAND)} continue
        set macro [$block findInst [lindex [split $name /] 0]]
        set port [string index $name end]
        if {[llength [dcc_read_registers $macro $port]]} {
            incr balanced_pins [balance_read_port $name $pin $registers]
        } else {
            incr balanced_pins [balance_write_port $name $pin $registers]
        }
        puts [format "%s %.3f from its farthest register, now %.3f" $name $before [pin_worst $pin $registers]]
    }
    utl::info FLW 992 "$balanced_pins SRAM pins trimmed on the final wires."
    balance_report pins
    if {$balanced || $balanced_pins} {
        remove_fillers
        repair_round balance $route_args
        check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_balance_antennas.log
        filler_placement $::env(FILL_CELLS)
        global_connect
        check_placement -verbose
    }
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

extract_corners 5_4_eco_after
eco_figures after
if {$::env(DCC_SRAM_BALANCE_BAND) ne ""} {
    balance_report after
}
unset_case_analysis [get_ports scan_mode]
eco_figures free
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/5_4_eco.odb
