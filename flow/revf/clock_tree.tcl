# =============================================================================
# clock_tree.tcl : revision F read registers, root, gated SRAM ports, tree
# =============================================================================

source $::env(DCC_ROOT)/flow/padding.tcl
source $::env(DCC_ROOT)/flow/macros.tcl
source $::env(DCC_ROOT)/flow/clock_report.tcl
source $::env(DCC_TOOLS)/tree.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Read registers across their macro
# -----------------------------------------------------------------------------

# The placer prices the wire from an SRAM's read-data pin to its register as
# a straight line through the macro, and left some registers on the far side
# of it (layout E2: four of u_fft0_ram port 1 and eight of u_avg_re_ram port
# 1). The router then takes the data wire round the macro, and the port's
# clock subtree, which reaches its registers on both sides, ran 0.2 ns late
# once routed. Each such register is moved beside its own pin, just outside
# the macro's halo, before the SRAM port buffers are placed, as in revision E.

# Output pin of a macro that drives the register's D input, through buffers
# and inverters, or "" if there is none.
proc read_data_pin {inst} {
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL"} { return "" }
    for {set level 0} {$level < 4} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        if {[[$cell getMaster] isBlock]} { return $driver }
        if {![regexp {__(clk)?(buf|inv|dlygate|dlymetal)} [[$cell getMaster] getName]]} { return "" }
        set iterm [$cell findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# The macro edge nearest the pin, and whether the register lies beyond the
# line of that edge, alongside the macro. No L-shaped wire then reaches it
# without crossing the macro.
proc across_macro {pin inst} {
    set box  [[$pin getInst] getBBox]
    set pbox [$pin getBBox]
    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
    set gaps [list W [expr {abs($px - [$box xMin])}] E [expr {abs($px - [$box xMax])}] \
                   S [expr {abs($py - [$box yMin])}] N [expr {abs($py - [$box yMax])}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    set beside_x [expr {$x > [$box xMin] && $x < [$box xMax]}]
    set beside_y [expr {$y > [$box yMin] && $y < [$box yMax]}]
    switch $edge {
        W { return [expr {$x > [$box xMin] && $beside_y}] }
        E { return [expr {$x < [$box xMax] && $beside_y}] }
        S { return [expr {$y > [$box yMin] && $beside_x}] }
        N { return [expr {$y < [$box yMax] && $beside_x}] }
    }
}

# A point outside the halo, level with the pin.
proc beside_pin {pin offset} {
    set box  [[$pin getInst] getBBox]
    set pbox [$pin getBBox]
    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    set gaps [list W [expr {abs($px - [$box xMin])}] E [expr {abs($px - [$box xMax])}] \
                   S [expr {abs($py - [$box yMin])}] N [expr {abs($py - [$box yMax])}]]
    switch [lindex [lsort -integer -stride 2 -index 1 $gaps] 0] {
        W { return [list [expr {[$box xMin] - $offset}] $py] }
        E { return [list [expr {[$box xMax] + $offset}] $py] }
        S { return [list $px [expr {[$box yMin] - $offset}]] }
        N { return [list $px [expr {[$box yMax] + $offset}]] }
    }
}

set offset [expr {round($::env(DCC_READ_OFFSET) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isSequential]} continue
    set pin [read_data_pin $inst]
    if {$pin eq "" || ![across_macro $pin $inst]} continue
    lassign [$inst getLocation] x0 y0
    lassign [beside_pin $pin $offset] x y
    set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
    set y [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setLocation $x $y
    puts [format "%s moved from (%.1f, %.1f) to beside %s/%s" [$inst getName] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [[$pin getInst] getName] [[$pin getMTerm] getName]]
    incr moved
}
utl::info FLW 960 "$moved read registers across their macro moved beside their pins."

# Spares stay where placement left them, as in the tree step itself.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
detailed_placement

# -----------------------------------------------------------------------------
# Root at the die centre
# -----------------------------------------------------------------------------

# As in revision C: core_clk's pin net drives one root buffer at the die
# centre, and the spare cells stay where placement left them.
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr spares
}
utl::info FLW 935 "$spares spare cells fixed in place."

set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

insert_buffer -net core_clk -buffer_cell $::env(DCC_CLOCK_ROOT_CELL) \
    -location [list $centre_x $centre_y] -buffer_name core_clk_root -net_name core_clk_root

set port_net [$block findNet core_clk]
if {[llength [$port_net getITerms]] != 1} {
    utl::error FLW 910 "core_clk drives [llength [$port_net getITerms]] pins, expected the root buffer alone."
}
set root [[lindex [$port_net getITerms] 0] getInst]
set_dont_touch [$root getName]

detailed_placement

# -----------------------------------------------------------------------------
# SRAM port buffers below the port clock gates
# -----------------------------------------------------------------------------

# Each port's clock gate drives the macro's clock pin and the port's read
# registers. The gate alone cannot drive them within the clock-pin slew, so
# a port buffer stands below it, with leaves of its own below that. The
# port's nets are held from the builder. A write-only port's gate drives
# the pin alone, through its buffer beside the pin.
proc port_gate {macro port} {
    set net [[$macro findITerm clk$port] getNet]
    if {$net eq "NULL"} { utl::error FLW 914 "[$macro getName]/clk$port has no net." }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *dlclkp* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 915 "[$macro getName]/clk$port is not driven by a clock gate."
    }
    return [$driver getInst]
}

set gates {}
dict for {wrapper macro} [dcc_macro_rows] {
    foreach port {0 1} {
        set gate [port_gate $macro $port]
        lappend gates $gate
        set net [[$macro findITerm clk$port] getNet]
        set macro_pin [dcc_macro_pins $macro clk$port]
        set loads [list $macro_pin]
        set box [[$macro findITerm clk$port] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set sum_x $pin_x
        set sum_y $pin_y
        set registers [dcc_read_registers $macro $port]
        foreach pin $registers {
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm getNet] ne $net} {
                utl::error FLW 913 "[get_full_name $pin] is not on the net of [$macro getName]/clk$port."
            }
            lappend loads $pin
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set others [expr {[llength [$net getITerms]] - 2 - [llength $registers]}]
        if {$others} {
            utl::error FLW 916 "[$gate getName] drives $others pins besides [$macro getName]/clk$port and its read registers."
        }

        # Halfway between the pin and the centre of the registers, so that
        # the pin's wire stays short; beside the pin for a write-only port.
        set count [llength $loads]
        set location [list [expr {($pin_x + ($sum_x - $pin_x) / $count) / 2.0 / $dbu}] \
                           [expr {($pin_y + ($sum_y - $pin_y) / $count) / 2.0 / $dbu}]]
        set buffer [insert_buffer -net [$net getName] -load_pins $loads -location $location \
            -buffer_cell $::env(DCC_SRAM_CLOCK_CELL) \
            -buffer_name ${wrapper}_clk${port}_buffer -net_name ${wrapper}_clk${port}]
        set_dont_touch [$buffer getName]

        # Leaves below the port buffer, as the builder makes them below a
        # revision E port buffer: the read registers in groups of at most
        # DCC_PORT_LEAF_SINKS along the macro edge, none wider than
        # DCC_PORT_LEAF_SPAN um, and the pin on a leaf of its own, which the routed
        # repair sizes towards the middle of its registers. A port buffer
        # that drove them all itself gave 0.59 ns slews at ss once routed
        # (layout F3). Groups cut by count alone put a register 430 um from
        # the others of its leaf, whose slew then reached 0.88 ns (F4).
        if {[llength $registers]} {
            set places {}
            foreach pin $registers {
                lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
                lappend places [list $pin $x $y]
            }
            set xs [lmap place $places { lindex $place 1 }]
            set ys [lmap place $places { lindex $place 2 }]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set places [lsort -integer -index $axis $places]
            set size $::env(DCC_PORT_LEAF_SINKS)
            set span [expr {$::env(DCC_PORT_LEAF_SPAN) * $dbu}]
            set groups {}
            set group {}
            foreach place $places {
                if {[llength $group]} {
                    lassign [lindex $group 0] - x0 y0
                    lassign $place - x y
                    if {[llength $group] >= $size || abs($x - $x0) + abs($y - $y0) > $span} {
                        lappend groups $group
                        set group {}
                    }
                }
                lappend group $place
            }
            lappend groups $group
            foreach group $groups {
                set gx [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 1 }]] / double([llength $group]) / $dbu}]
                set gy [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 2 }]] / double([llength $group]) / $dbu}]
                set leaf [insert_buffer -net ${wrapper}_clk${port} -load_pins [lmap place $group { lindex $place 0 }] \
                    -location [list $gx $gy] -buffer_cell $::env(DCC_PORT_LEAF_CELL) \
                    -buffer_name ${wrapper}_clk${port}_leaf -net_name ${wrapper}_clk${port}_leaf]
                set_dont_touch [[[$leaf findITerm X] getNet] getName]
            }
            set leaf [insert_buffer -net ${wrapper}_clk${port} -load_pins $macro_pin \
                -location [list [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu}]] -buffer_cell $::env(DCC_PORT_LEAF_CELL) \
                -buffer_name ${wrapper}_clk${port}_pin -net_name ${wrapper}_clk${port}_pin]
            set_dont_touch [[[$leaf findITerm X] getNet] getName]
        }
        set_dont_touch ${wrapper}_clk${port}

        # The gate at full strength beside its port buffer, so that its lead
        # is the gate and the buffer with no wire between them.
        $gate swapMaster [[ord::get_db] findMaster $::env(DCC_PORT_GATE_CELL)]
        $gate setLocation {*}[$buffer getLocation]
        puts [format "%s/clk%d and %d read registers behind %s, below %s" \
            [$macro getName] $port [llength $registers] [$buffer getName] [$gate getName]]
    }
}
detailed_placement

# -----------------------------------------------------------------------------
# Port gates off the tree while it is built
# -----------------------------------------------------------------------------

# The builder hangs a gate's clock pin at the level of the registers beside
# it and then delays every other branch to the gate's lead of about 0.9 ns.
# On revision F's first tree this took the mean arrival from revision E's
# 3.30 ns to 3.96 ns (estimate). Each port gate's clock pin is therefore
# taken off the root net while the builder works, and after_clock_tree.tcl
# hangs it on the tree net that brings its pin to its registers.
set ::dcc_port_gates {}
set root_net [[$root findITerm X] getNet]
if {!$::env(DCC_PORT_GATES_OFF_TREE)} { set gates {} }
foreach gate $gates {
    set clock [$gate findITerm CLK]
    if {[$clock getNet] ne $root_net} {
        utl::error FLW 918 "[$gate getName] is clocked by [[$clock getNet] getName], not by the root buffer."
    }
    $clock disconnect
    lappend ::dcc_port_gates [$gate getName]
}
utl::info FLW 919 "[llength $::dcc_port_gates] port clock gates taken off the tree while it is built."

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# The builder makes the tree from the root through the clock gates.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    {*}[layout_tree_options $::env(DCC_CLOCK_SKEW)]]
if {[info exists ::env(DCC_CLOCK_TREE_CELLS)] && $::env(DCC_CLOCK_TREE_CELLS) ne ""} {
    lappend ::env(CTS_ARGS) -buf_list $::env(DCC_CLOCK_TREE_CELLS)
}
