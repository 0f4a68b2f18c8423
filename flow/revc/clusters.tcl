# =============================================================================
# clusters.tcl : placement clusters by recursive bisection
# =============================================================================

# Items are lists {name x y}. A group larger than the limit, or wider and
# taller together than the span, is cut at its median across its longer
# side.
proc dcc_bisect {items limit {span ""}} {
    set count [llength $items]
    if {$count < 2} { return [list $items] }

    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$span ne "" && $width + $height > $span}]
    if {$count <= $limit && !$wide} { return [list $items] }
    set axis [expr {$width >= $height ? 1 : 2}]

    # Ties are broken by name, so that a run repeats exactly.
    set sorted [lsort -real -index $axis [lsort -index 0 $items]]
    set parts [expr {max(2, int(ceil($count / double($limit))))}]
    set half [expr {($parts / 2) * $count / $parts}]
    return [concat [dcc_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [dcc_bisect [lrange $sorted $half end] $limit $span]]
}

# Mean position of a group, in the items' units.
proc dcc_centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    set count [llength $items]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Centre of an instance, in microns.
proc dcc_inst_centre {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
