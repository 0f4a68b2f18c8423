# =============================================================================
# pdn_thin.tcl : every other rail-to-stripe via stack taken out
# =============================================================================

# Each met1 rail drops a via stack to every met4 stripe of its net that it
# crosses, and the met2 and met3 pads of those stacks block two of the four
# met3 tracks of each row at every stripe. R7's remaining global-route
# overflow lay on those columns. Each rail keeps every other stack, the
# rails of the next row the others, so a stripe column loses a quarter of its
# met3 tracks instead of half. A rail that crosses one stripe keeps its stack.
set block [ord::get_db_block]
set removed 0
set kept 0
foreach name {VPWR VGND} {
    set net [$block findNet $name]

    # Rails and stacks of the net
    set rails {}
    set stacks {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] eq "met1" && [$box dx] > [$box dy]} {
                    dict lappend rails [$box yCenter] [list [$box xMin] [$box xMax]]
                }
                if {[[$box getTechLayer] getName] ni {met2 met3}} continue
            }
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![regexp {^via[234]_[345]_} [$via getName]]} continue
            }
            dict lappend stacks [list [$box xCenter] [$box yCenter]] $box
        }
    }

    # Stacks along each rail segment, west to east
    set segments {}
    dict for {place boxes} $stacks {
        lassign $place x y
        if {![dict exists $rails $y]} continue
        foreach span [dict get $rails $y] {
            lassign $span low high
            if {$x >= $low && $x <= $high} {
                dict lappend segments [list $y $low] $x
                break
            }
        }
    }
    set rows [lsort -integer -unique [lmap key [dict keys $segments] { lindex $key 0 }]]
    dict for {segment xs} $segments {
        lassign $segment y low
        set xs [lsort -integer -unique $xs]
        if {[llength $xs] < 2} {
            incr kept [llength $xs]
            continue
        }
        set parity [expr {[lsearch -exact -integer $rows $y] % 2}]
        set index 0
        foreach x $xs {
            if {($index + $parity) % 2} {
                foreach box [dict get $stacks [list $x $y]] {
                    odb::dbSBox_destroy $box
                }
                incr removed
            } else {
                incr kept
            }
            incr index
        }
    }
}
utl::info FLW 926 "Kept $kept rail-to-stripe via stacks and took out $removed."
