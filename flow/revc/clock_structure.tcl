# =============================================================================
# clock_structure.tcl : core_clk trunk, taps and clock-gate leaves by cluster
# =============================================================================

source $::env(DCC_HOOKS)/clusters.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { utl::error FLW 970 "No cell $name in the libraries." }
    return $found
}

proc is_gate {inst} { regexp {dlclkp} [[$inst getMaster] getName] }
proc is_register {inst} { regexp {__(s|e|se)?df} [[$inst getMaster] getName] }

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    utl::error FLW 971 "[$inst getName] has no output pin."
}

proc place_at {inst location} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $location x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc new_cell {cell name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
    if {$inst eq "NULL"} { utl::error FLW 972 "Could not create $name." }
    place_at $inst $location
    return $inst
}

proc new_net {name {clock 1}} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { utl::error FLW 973 "Could not create net $name." }
    if {$clock} { $net setSigType CLOCK }
    return $net
}

proc move_iterm {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# -----------------------------------------------------------------------------
# Sinks of the root
# -----------------------------------------------------------------------------

# Every load of the root net is a register, an SRAM clock pin or a clock
# gate whose loads are registers. Anything else stops the script.
set root_net [[[$block findInst $::dcc_clock_root] findITerm X] getNet]
set registers {}
set macro_pins {}
set gates {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm
    } elseif {[is_gate $inst]} {
        lappend gates $inst
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set register [$load getInst]
            if {![is_register $register]} {
                utl::error FLW 974 "[$register getName] behind [$inst getName] is not a register."
            }
            lappend registers [list [$register getName] {*}[dcc_inst_centre $register] [$inst getName] [[$load getMTerm] getName]]
        }
    } elseif {[is_register $inst]} {
        lappend registers [list [$inst getName] {*}[dcc_inst_centre $inst] "" [[$iterm getMTerm] getName]]
    } else {
        utl::error FLW 975 "[$inst getName] on the core_clk root net is neither a register nor a clock gate."
    }
}
utl::info FLW 976 "core_clk root: [llength $registers] registers, [llength $gates] clock gates,\
    [llength $macro_pins] SRAM clock pins."

# -----------------------------------------------------------------------------
# Leaves
# -----------------------------------------------------------------------------

# Every register hangs on a leaf: a copy of its own clock gate, or for a
# free register a gate with its enable tied high, so that gated and free
# registers pass the same cells. Each domain is cut into leaves on its own,
# so that leaves carry like loads and delays.
lassign $::env(DCC_CLOCK_LEAF) leaf_size leaf_span
set gate_cell $::env(DCC_CLOCK_GATE_CELL)
set by_domain {}
foreach register $registers { dict lappend by_domain [lindex $register 3] $register }

# Each SRAM clock pin gets a free leaf of its own beside the pin. The pin
# then runs ahead of the registers, whose leaves carry a tree, and the step
# after the tree gives it the delay cell that brings it level with its read
# registers. Sharing a leaf with registers near the pin, the builder made
# that leaf 0.2 ns slower than the rest.
set leaves {}
foreach iterm $macro_pins {
    set box [$iterm getBBox]
    set pin_x [expr {[$box xCenter] / double($dbu)}]
    set pin_y [expr {[$box yCenter] / double($dbu)}]
    lappend leaves [list "" [list [list PIN $pin_x $pin_y "" $iterm]]]
}

# A leaf of a few registers gets no tree from the builder and runs 0.3 ns
# ahead of the rest, so it joins the nearest leaf of its domain where one
# lies within twice the span.
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
foreach domain [lsort [dict keys $by_domain]] {
    set groups [dcc_bisect [dict get $by_domain $domain] $leaf_size $leaf_span]
    set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $groups]
    set kept {}
    foreach group $groups {
        set best ""
        if {[llength $group] < $::env(DCC_CLOCK_LEAF_MIN)} {
            set centre [dcc_centroid $group]
            foreach other $kept index [lsearch -all $kept *] {
                set gap [distance $centre [dcc_centroid $other]]
                if {$gap <= 2 * $leaf_span && ($best eq "" || $gap < [lindex $best 1])} { set best [list $index $gap] }
            }
        }
        if {$best eq ""} {
            lappend kept $group
        } else {
            lset kept [lindex $best 0] [concat [lindex $kept [lindex $best 0]] $group]
        }
    }
    foreach group $kept { lappend leaves [list $domain $group] }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# Leaves near each other share a tap, whatever their domains.
lassign $::env(DCC_CLOCK_TAP) tap_size tap_span
set items {}
foreach leaf $leaves index [lsearch -all $leaves *] {
    lappend items [list $index {*}[dcc_centroid [lindex $leaf 1]]]
}
set tap_groups [dcc_bisect $items $tap_size $tap_span]

set reused {}
set leaf_index 0
set tap_items {}
foreach tap_group $tap_groups tap_index [lsearch -all $tap_groups *] {
    set tie [new_cell $::env(DCC_CLOCK_TIE_CELL) clock_tie_$tap_index [dcc_centroid $tap_group]]
    set high [new_net clock_tie_${tap_index}_high 0]
    set low  [new_net clock_tie_${tap_index}_low 0]
    [$tie findITerm HI] connect $high
    [$tie findITerm LO] connect $low
    set_dont_touch [$tie getName]

    set tap_net [new_net clock_tap_$tap_index]
    set gates {}
    foreach item $tap_group {
        lassign [lindex $leaves [lindex $item 0]] domain group
        set location [dcc_centroid $group]

        # The first leaf of a gated domain keeps the original gate and its
        # output net; the others are copies on the same enable nets.
        if {$domain ne "" && $domain ni $reused} {
            set gate [$block findInst $domain]
            place_at $gate $location
            set net [[$gate findITerm GCLK] getNet]
            lappend reused $domain
        } else {
            set gate [new_cell $gate_cell clock_leaf_$leaf_index $location]
            set net [new_net clock_leaf_$leaf_index]
            [$gate findITerm GCLK] connect $net
            if {$domain eq ""} {
                [$gate findITerm GATE] connect $high
                [$gate findITerm SCE] connect $low
            } else {
                set original [$block findInst $domain]
                [$gate findITerm GATE] connect [[$original findITerm GATE] getNet]
                [$gate findITerm SCE] connect [[$original findITerm SCE] getNet]
            }
            incr leaf_index
        }
        foreach member $group {
            lassign $member name x y member_domain mterm
            if {$name eq "PIN"} {
                set iterm $mterm
            } else {
                set iterm [[$block findInst $name] findITerm $mterm]
            }
            if {[$iterm getNet] ne $net} { move_iterm $iterm $net }
        }
        move_iterm [$gate findITerm CLK] $tap_net
        lappend gates [list [$gate getName] {*}[dcc_inst_centre $gate]]
    }

    # Under the builder's trunk the leaves hang on the root net alone.
    if {$::env(DCC_CLOCK_TRUNK) eq "leaves"} {
        foreach gate $gates { move_iterm [[$block findInst [lindex $gate 0]] findITerm CLK] $root_net }
        odb::dbNet_destroy $tap_net
        continue
    }
    set location [dcc_centroid $gates]
    set buffer [new_cell $::env(DCC_CLOCK_TAP_CELL) clock_tap_$tap_index $location]
    [output_iterm $buffer] connect $tap_net
    lappend tap_items [list clock_tap_$tap_index {*}$location]
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

# Taps are gathered into branches, and branches again, until the root drives
# at most DCC_CLOCK_ROOT_FANOUT of them. Level 1 is nearest to the taps.
set items $tap_items
set level 0
while {[llength $items] > $::env(DCC_CLOCK_ROOT_FANOUT) && [llength $tap_items]} {
    incr level
    set next {}
    set groups [dcc_bisect $items $::env(DCC_CLOCK_BRANCH)]
    foreach group $groups index [lsearch -all $groups *] {
        set location [dcc_centroid $group]
        set buffer [new_cell $::env(DCC_CLOCK_TRUNK_CELL) clock_branch_${level}_$index $location]
        set net [new_net clock_branch_${level}_$index]
        [output_iterm $buffer] connect $net
        foreach member $group { move_iterm [[$block findInst [lindex $member 0]] findITerm A] $net }
        lappend next [list clock_branch_${level}_$index {*}$location]
    }
    set items $next
}
set ::dcc_trunk_levels $level
foreach member $items { move_iterm [[$block findInst [lindex $member 0]] findITerm A] $root_net }

set left {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[lsearch -exact -index 0 $items $name] < 0 && ![is_gate [$iterm getInst]]} { lappend left $name }
}
if {[llength $left]} { utl::error FLW 977 "Left on the root net: [lrange $left 0 9]" }

utl::info FLW 978 "core_clk: $level trunk levels, [llength $tap_groups] taps, [llength $leaves] leaves\
    ([llength $reused] original gates, [llength $macro_pins] with an SRAM clock pin)."

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# Level by level from the root, each driver takes the size that brings the
# mean arrival at its loads nearest to a rank of that level's arrivals. Loads of a
# leaf are registers or an SRAM clock pin; loads of a tap or branch are the
# next level's inputs.
proc load_pins {inst} {
    set loads {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [sta::db_to_sta_pin $iterm] }
    }
    return $loads
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} { utl::error FLW 980 "No clock arrival at [get_full_name $pin]." }
        set total [expr {$total + $value}]
    }
    return [expr {$total / [llength $pins]}]
}

proc dcc_balance_level {pattern cells} {
    set block [ord::get_db_block]
    set drivers {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend drivers $inst }
    }

    # A few loads stand for each driver, to keep the search short.
    set samples {}
    set means {}
    foreach inst $drivers {
        set pins [lrange [load_pins $inst] 0 11]
        dict set samples [$inst getName] $pins
        lappend means [mean_arrival $pins]
    }
    set means [lsort -real $means]
    set rank [expr {min([llength $means] - 1, int([llength $means] * $::env(DCC_CLOCK_BALANCE_RANK)))}]
    set latest [lindex $means $rank]

    set changed 0
    foreach inst $drivers {
        set pins [dict get $samples [$inst getName]]
        set best ""
        foreach cell $cells {
            $inst swapMaster [master $cell]
            set error [expr {abs([mean_arrival $pins] - $latest)}]
            if {$best eq "" || $error < [lindex $best 1]} { set best [list $cell $error] }
        }
        $inst swapMaster [master [lindex $best 0]]
        if {[lindex $best 0] ne [lindex $cells 0]} { incr changed }
    }
    utl::info FLW 981 [format "%s: %d of %d resized towards %.3f ns." $pattern $changed [llength $drivers] $latest]
}

proc dcc_balance_clock {} {
    if {$::env(DCC_CLOCK_TRUNK) eq "leaves"} return
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    for {set level $::dcc_trunk_levels} {$level > 0} {incr level -1} {
        dcc_balance_level clock_branch_${level}_* $::env(DCC_CLOCK_TRUNK_SIZES)
    }
    dcc_balance_level clock_tap_* $::env(DCC_CLOCK_TRUNK_SIZES)
    unset_propagated_clock [all_clocks]
}
