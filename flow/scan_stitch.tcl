# =============================================================================
# scan_stitch.tcl : eight scan chains stitched by placement
# =============================================================================

set block [ord::get_db_block]
set core_chains $::env(DCC_CORE_CHAINS)
set ring_chain  $core_chains

# -----------------------------------------------------------------------------
# Flops by clock
# -----------------------------------------------------------------------------

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {dlclkp} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv|dly)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__se?df} $master]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {core_clk ring_clk}} {
        utl::error FLW 941 "[$inst getName] is clocked from '$port', not from a clock port."
    }
    set box [$inst getBBox]
    dict lappend flops $port [list [$inst getName] [$box xCenter] [$box yCenter]]
}

# -----------------------------------------------------------------------------
# Order within a chain
# -----------------------------------------------------------------------------

# A chain runs down the west half of its slice in bands, east and west in
# turn, and back up the east half, so that both ends lie at the north edge.
proc serpentine {members downward} {
    set count [llength $members]
    if {$count < 2} { return $members }
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band   [expr {max(1, sqrt(3.0 * $width * $height / $count))}]
    set top    [tcl::mathfunc::max {*}$ys]

    set keyed {}
    foreach member $members {
        lassign $member name x y
        set row [expr {int(($top - $y) / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $member]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
    if {!$downward} { set ordered [lreverse $ordered] }
    return $ordered
}

proc chain_order {members} {
    set sorted [lsort -real -index 1 $members]
    set half [expr {[llength $sorted] / 2}]
    concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] [serpentine [lrange $sorted $half end] 0]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Core flops are cut into equal slices from west to east, one per chain, so
# that no chain mixes clocks.
set chains {}
set core_flops [lsort -real -index 1 [dict get $flops core_clk]]
set size [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    dict set chains $chain [chain_order [lrange $core_flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
}
dict set chains $ring_chain [chain_order [dict get $flops ring_clk]]

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------

# A chain never ends on a synchronizer's first stage, whose output must reach
# only the next stage, nor on a flop that already drives a port, perhaps
# through the port's buffer. It ends on a flop with a reset, so that its scan
# output is known once reset has acted.
proc reaches_port {net} {
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__(clk)?buf} [[$inst getMaster] getName]]} continue
        if {[reaches_port [[$inst findITerm X] getNet]]} { return 1 }
    }
    return 0
}

proc fit_to_end {block names} {
    for {set at [expr {[llength $names] - 1}]} {$at >= 0} {incr at -1} {
        set name [lindex $names $at]
        set synchronizer 0
        foreach stage $::env(DCC_SYNC_STAGES) {
            if {[string match $stage $name]} { set synchronizer 1 }
        }
        set inst [$block findInst $name]
        set reset [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
        if {!$synchronizer && $reset && ![reaches_port [[$inst findITerm Q] getNet]]} {
            return [concat [lreplace $names $at $at] [list $name]]
        }
    }
    utl::error FLW 942 "No flop can end a chain."
}

# Negative-edge flops go first, so that every shift moves one bit.
proc edges_first {block names} {
    set falling {}
    set rising {}
    foreach name $names {
        if {[regexp {__sdf[a-z]*n_} [[[$block findInst $name] getMaster] getName]]} {
            lappend falling $name
        } else {
            lappend rising $name
        }
    }
    concat $falling $rising
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

dict for {chain members} $chains {
    set names [fit_to_end $block [edges_first $block [lmap member $members { lindex $member 0 }]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst]
    }

    # The RTL ties each scan output low until this step.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} { incr used }
        }
        if {!$used} { odb::dbInst_destroy $driver }
    }
    $port disconnect
    odb::dbNet_destroy $tied
    $port connect $previous

    utl::info FLW 943 "Chain $chain: [llength $names] flops from [lindex $names 0] to [lindex $names end]."
}
