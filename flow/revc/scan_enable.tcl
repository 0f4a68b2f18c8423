# =============================================================================
# scan_enable.tcl : scan_en fan-out over the placement clusters
# =============================================================================

source $::env(DCC_HOOKS)/clusters.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# The flow sources its hooks inside a proc, so what the procs below share
# lives in a namespace of its own.
namespace eval scan_enable {
    variable reach
    variable cells
    variable wire_cap
    variable macros {}
    variable core
}

proc scan_enable::setting {name default} {
    if {[info exists ::env(DCC_SCAN_ENABLE_$name)]} { return $::env(DCC_SCAN_ENABLE_$name) }
    return $default
}

# Clusters have the clock taps' size, in SCE pins like the leaves.
set cluster_size [scan_enable::setting CLUSTER 240]
set leaf_size    [scan_enable::setting LEAF 60]
set branch_size  [scan_enable::setting BRANCH 8]

# No load lies farther than this from its driver, in um. On layout K4's
# placement 1,500 um of wire added 0.12 ns to the edge at its far end, more
# than the cell table below leaves.
set scan_enable::reach [scan_enable::setting REACH 1000]

# Each buffer is followed by the most load in fF that it drives with a 0.55 ns
# edge at ss from a 0.4 ns input edge, which leaves room under the repair's
# 0.64 ns aim for the edge that the wire adds.
set scan_enable::cells [scan_enable::setting CELLS {
    sky130_fd_sc_hd__buf_2   71
    sky130_fd_sc_hd__buf_4  126
    sky130_fd_sc_hd__buf_6  177
    sky130_fd_sc_hd__buf_8  222
    sky130_fd_sc_hd__buf_12 314
    sky130_fd_sc_hd__buf_16 355
}]
foreach {cell limit} $scan_enable::cells {
    if {[$db findMaster $cell] eq "NULL" || ![llength [get_lib_cells -quiet */$cell]]} {
        utl::error FLW 986 "Scan-enable buffer $cell is not in the libraries."
    }
}
set largest_load [lindex $scan_enable::cells end]

# Signal wire capacitance of the placement estimates, in fF/um.
set scan_enable::wire_cap [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]
if {$scan_enable::wire_cap <= 0} {
    utl::error FLW 987 "No signal wire capacitance is set, so scan-enable loads cannot be sized."
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The placement estimates lead a wire round an SRAM, so a distance across one
# takes the shorter way round it, and no buffer is put inside a macro or its
# halo.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $margins left bottom right top
    lappend scan_enable::macros [list [expr {([$box xMin] - $left) / double($dbu)}] \
        [expr {([$box yMin] - $bottom) / double($dbu)}] [expr {([$box xMax] + $right) / double($dbu)}] \
        [expr {([$box yMax] + $top) / double($dbu)}]]
}
set core [$block getCoreArea]
set scan_enable::core [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                            [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

proc scan_enable::distance {x0 y0 x1 y1} {
    variable macros
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set low_x  [expr {min($x0, $x1)}]
    set high_x [expr {max($x0, $x1)}]
    set low_y  [expr {min($y0, $y1)}]
    set high_y [expr {max($y0, $y1)}]
    foreach box $macros {
        lassign $box left bottom right top
        if {$left <= $low_x && $right >= $high_x && $low_y <= $bottom && $high_y >= $top} {
            set distance [expr {$distance + 2 * min($low_x - $left, $right - $high_x)}]
        } elseif {$bottom <= $low_y && $top >= $high_y && $low_x <= $left && $high_x >= $right} {
            set distance [expr {$distance + 2 * min($low_y - $bottom, $top - $high_y)}]
        }
    }
    return $distance
}

# A point inside a macro or its halo moves to the nearest edge of it that lies
# in the core.
proc scan_enable::clear {location} {
    variable macros
    variable core
    lassign $location x y
    lassign $core core_left core_bottom core_right core_top
    foreach box $macros {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set best ""
        foreach {edge_x edge_y} [list [expr {$left - 1}] $y [expr {$right + 1}] $y \
                                      $x [expr {$bottom - 1}] $x [expr {$top + 1}]] {
            if {$edge_x < $core_left || $edge_x > $core_right || $edge_y < $core_bottom || $edge_y > $core_top} continue
            set move [expr {abs($edge_x - $x) + abs($edge_y - $y)}]
            if {$best eq "" || $move < [lindex $best 0]} { set best [list $move $edge_x $edge_y] }
        }
        if {$best ne ""} { lassign $best move x y }
        break
    }
    return [list $x $y]
}

proc scan_enable::site {items} {
    clear [dcc_centroid $items]
}

# -----------------------------------------------------------------------------
# Loads and groups
# -----------------------------------------------------------------------------

# Items are lists {name x y capacitance iterm} in um and fF. The wire is taken
# as the rectilinear spanning tree from the driver through the items.
proc scan_enable::load {location items} {
    variable wire_cap
    lassign $location from_x from_y
    set left [lmap item $items { lrange $item 1 2 }]
    set near [lmap point $left { distance $from_x $from_y {*}$point }]
    set length 0.0
    while {[llength $left]} {
        set best 0
        for {set i 1} {$i < [llength $near]} {incr i} {
            if {[lindex $near $i] < [lindex $near $best]} { set best $i }
        }
        set length [expr {$length + [lindex $near $best]}]
        lassign [lindex $left $best] x y
        set left [lreplace $left $best $best]
        set near [lmap old [lreplace $near $best $best] point $left {
            expr {min($old, [distance $x $y {*}$point])}
        }]
    }
    set load [expr {$length * $wire_cap}]
    foreach item $items { set load [expr {$load + [lindex $item 3]}] }
    return $load
}

# With detours 0, no item may lie beyond a macro from the driver.
proc scan_enable::fits {location items limit detours} {
    variable reach
    lassign $location x y
    foreach item $items {
        lassign $item name item_x item_y
        set distance [distance $x $y $item_x $item_y]
        if {$distance > $reach} { return 0 }
        if {!$detours && $distance > abs($item_x - $x) + abs($item_y - $y)} { return 0 }
    }
    return [expr {[load $location $items] <= $limit}]
}

# Bisection groups, each halved again while one buffer at its site cannot
# drive it.
proc scan_enable::groups {items size limit detours} {
    set groups {}
    foreach group [dcc_bisect $items $size] {
        if {[llength $group] > 1 && ![fits [site $group] $group $limit $detours]} {
            lappend groups {*}[groups $group [expr {([llength $group] + 1) / 2}] $limit $detours]
        } else {
            lappend groups $group
        }
    }
    return $groups
}

# Halving round a macro leaves small groups, so a group under half the size
# joins the nearest group of the same list that one buffer can drive with it.
proc scan_enable::merge {groups size limit} {
    set joined 1
    while {$joined} {
        set joined 0
        foreach group $groups index [lsearch -all $groups *] {
            if {[llength $group] >= $size / 2} continue
            lassign [dcc_centroid $group] x y
            set order {}
            foreach other $groups other_index [lsearch -all $groups *] {
                if {$other_index == $index || [llength $group] + [llength $other] > $size} continue
                lassign [dcc_centroid $other] other_x other_y
                lappend order [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other_index]
            }
            foreach candidate [lsort -real -index 0 $order] {
                set other_index [lindex $candidate 1]
                set union [concat [lindex $groups $other_index] $group]
                if {![fits [site $union] $union $limit 0]} continue
                lset groups $other_index $union
                set groups [lreplace $groups $index $index]
                set joined 1
                break
            }
            if {$joined} break
        }
    }
    return $groups
}

proc scan_enable::cell {load} {
    variable cells
    foreach {cell limit} $cells {
        if {$load <= $limit} { return $cell }
    }
    return [lindex $cells end-1]
}

proc scan_enable::pin_cap {cell pin} {
    expr {[get_property [lindex [get_lib_pins */$cell/$pin] 0] capacitance] * 1000}
}

proc scan_enable::place {inst location} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    lassign $location x y
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                      [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# A buffer on the items' site drives them from a net of its own, and is
# returned as an item of the level above. The net is not named as its
# buffer, because sign-off's netlist reader refuses a cell that bears a
# net's name, and the parasitics reader took the net's nodes for pins of
# the buffer (trial D1).
proc scan_enable::buffer {name items} {
    set block [ord::get_db_block]
    set location [site $items]
    set cell [cell [load $location $items]]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    place $inst $location
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    foreach item $items {
        set iterm [lindex $item 4]
        $iterm disconnect
        $iterm connect $net
    }
    return [list $name/A {*}$location [pin_cap $cell A] [$inst findITerm A]]
}

# Load of a buffer's net in fF, as the placement estimates give it.
proc scan_enable::estimated_load {inst} {
    set net [[$inst findITerm X] getNet]
    expr {[get_property [get_nets [$net getName]] capacitance] * 1000}
}

# -----------------------------------------------------------------------------
# Loads of scan_en
# -----------------------------------------------------------------------------

# The port may drive an input buffer, whose output net is then the root of the
# fan-out. Every other load must be the SCE pin of a scan flop, because
# anything else would be left on the root net. Global placement leaves some
# flops on the macros, and they are taken where legalization will put them.
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 988 "Port scan_en has no net."
}
set port_net    [$port getNet]
set root_net    $port_net
set port_buffer ""
set nets [list $port_net]
set sinks {}
set unexpected {}
set sce_caps {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$inst eq $port_buffer && $pin eq "X"} continue
        if {[regexp {^sky130_fd_sc_hd__se?df} $master] && $pin eq "SCE"} {
            if {![dict exists $sce_caps $master]} { dict set sce_caps $master [scan_enable::pin_cap $master SCE] }
            set location [scan_enable::clear [dcc_inst_centre $inst]]
            lappend sinks [list [$inst getName]/SCE {*}$location [dict get $sce_caps $master] $iterm]
        } elseif {$net eq $port_net && $port_buffer eq "" && [regexp {__buf_[0-9]+$} $master] && $pin eq "A"
                  && [[$inst findITerm X] getNet] ne "NULL"} {
            set port_buffer $inst
            set root_net [[$inst findITerm X] getNet]
            lappend nets $root_net
        } else {
            lappend unexpected "[$inst getName]/$pin ($master)"
        }
    }
}
if {[llength $unexpected]} {
    utl::error FLW 989 "Loads of scan_en that are not SCE pins of scan flops ([llength $unexpected]):\
        [lrange $unexpected 0 4]"
}
if {![llength $sinks]} {
    utl::error FLW 9810 "scan_en drives no SCE pin."
}

# -----------------------------------------------------------------------------
# Leaves
# -----------------------------------------------------------------------------

set leaves {}
set leaf_groups {}
set leaf_clusters {}
set clusters [dcc_bisect $sinks $cluster_size]
foreach cluster $clusters index [lsearch -all $clusters *] {
    set groups [scan_enable::groups $cluster $leaf_size $largest_load 0]
    foreach group [scan_enable::merge $groups $leaf_size $largest_load] {
        lappend leaves [scan_enable::buffer scan_enable_leaf_[llength $leaves] $group]
        lappend leaf_groups $group
        lappend leaf_clusters $index
    }
}

# A leaf that wraps round a macro can take more wire in the estimates than
# its spanning tree, so a leaf over the largest buffer load is halved,
# its buffer moved to the first half and a new one added for the second.
set split 0
while 1 {
    estimate_parasitics -placement
    set over {}
    foreach leaf $leaves group $leaf_groups index [lsearch -all $leaves *] {
        set inst [[lindex $leaf 4] getInst]
        if {[llength $group] > 1 && [scan_enable::estimated_load $inst] > $largest_load} { lappend over $index }
    }
    if {![llength $over]} break
    foreach index $over {
        lassign [dcc_bisect [lindex $leaf_groups $index] [expr {([llength [lindex $leaf_groups $index]] + 1) / 2}]] first second
        set inst [[lindex $leaves $index 4] getInst]
        set location [scan_enable::site $first]
        scan_enable::place $inst $location
        lset leaves $index [lreplace [lindex $leaves $index] 1 2 {*}$location]
        lset leaf_groups $index $first
        lappend leaves [scan_enable::buffer scan_enable_leaf_[llength $leaves] $second]
        lappend leaf_groups $second
        lappend leaf_clusters [lindex $leaf_clusters $index]
        incr split
    }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

set taps {}
foreach index [lsearch -all $clusters *] {
    set cluster_leaves [lmap leaf $leaves cluster $leaf_clusters { expr {$cluster == $index ? $leaf : [continue]} }]
    lappend taps [scan_enable::buffer scan_enable_tap_$index $cluster_leaves]
}
set levels [list $leaves $taps]

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

# Levels go on above the taps until the root net's driver reaches all items of
# the top level within its load and reach. Without an input buffer the port
# drives one trunk buffer alone.
if {$port_buffer ne ""} {
    set root_location [dcc_inst_centre $port_buffer]
    set root_limit $largest_load
} else {
    set box [$port getBBox]
    set root_location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set root_limit 0
}
set items $taps
while {[llength $items] > 1
       && !([llength $items] <= $branch_size && [scan_enable::fits $root_location $items $root_limit 1])} {
    set groups [scan_enable::groups $items $branch_size $largest_load 1]
    if {[llength $groups] == [llength $items]} break
    set level [expr {[llength $levels] - 1}]
    set items [lmap group $groups index [lsearch -all $groups *] {
        scan_enable::buffer scan_enable_trunk_${level}_$index $group
    }]
    lappend levels $items
}
foreach item $items {
    set iterm [lindex $item 4]
    $iterm disconnect
    $iterm connect $root_net
}

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

# Each level is sized, from the leaves up, for the load that the placement
# estimates give its nets, which includes the detours round the macros.
set buffers [lmap level $levels { lmap item $level { [lindex $item 4] getInst } }]
if {$port_buffer ne ""} { lappend buffers [list $port_buffer] }
set overloaded 0
foreach level $buffers {
    estimate_parasitics -placement
    foreach inst $level {
        set load [scan_enable::estimated_load $inst]
        if {$load > $largest_load} { incr overloaded }
        set cell [scan_enable::cell $load]
        if {$cell ne [[$inst getMaster] getName]} { $inst swapMaster [$db findMaster $cell] }
    }
}

# The repair after placement resizes and rebuilds buffers that a script put
# in, so every buffer of the fan-out is kept as placed.
foreach level $buffers {
    foreach inst $level { set_dont_touch [$inst getName] }
}
global_connect

set counts [lmap level [lreverse $levels] { llength $level }]
set input_cell [expr {$port_buffer eq "" ? "none" : [regsub {.*__} [[$port_buffer getMaster] getName] ""]}]
set leaf_pins [lmap group $leaf_groups { llength $group }]
utl::info FLW 985 [format "scan_en fan-out: %d SCE pins, input buffer %s, buffers by level from the\
    trunk to the leaves %s, %d to %d pins per leaf, %d leaves halved, %d nets over the largest buffer load." \
    [llength $sinks] $input_cell [join $counts " "] [tcl::mathfunc::min {*}$leaf_pins] \
    [tcl::mathfunc::max {*}$leaf_pins] $split $overloaded]
