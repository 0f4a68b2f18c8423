# =============================================================================
# clock_tree.tcl : read registers beside their SRAM pins, then the tree
# =============================================================================

source $::env(DCC_ROOT)/flow/padding.tcl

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
# the macro's halo, before the SRAM port buffers are placed.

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
# Tree
# -----------------------------------------------------------------------------

source $::env(DCC_HOOKS)/clock_tree.tcl
