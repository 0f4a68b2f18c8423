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
# Clusters and leaves
# -----------------------------------------------------------------------------

# Each cluster gets a tap. Below it every register hangs on a leaf: a copy of
# its own clock gate, or for a free register a gate with its enable tied
# high, so that gated and free registers pass the same cells.
lassign $::env(DCC_CLOCK_CLUSTER) cluster_size cluster_span
lassign $::env(DCC_CLOCK_LEAF) leaf_size leaf_span
set clusters [dcc_bisect $registers $cluster_size $cluster_span]
set gate_cell $::env(DCC_CLOCK_GATE_CELL)
set tap_cell  $::env(DCC_CLOCK_TAP_CELL)
set leaves {}
set taps {}
set reused {}
set leaf_index 0

foreach cluster $clusters {
    set tap_index [llength $taps]
    set tie [new_cell $::env(DCC_CLOCK_TIE_CELL) clock_tie_$tap_index [dcc_centroid $cluster]]
    set high [new_net clock_tie_${tap_index}_high 0]
    set low  [new_net clock_tie_${tap_index}_low 0]
    [$tie findITerm HI] connect $high
    [$tie findITerm LO] connect $low
    set_dont_touch [$tie getName]

    set by_domain {}
    foreach register $cluster { dict lappend by_domain [lindex $register 3] $register }

    set cluster_leaves {}
    foreach domain [lsort [dict keys $by_domain]] {
        foreach group [dcc_bisect [dict get $by_domain $domain] $leaf_size $leaf_span] {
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
                set net [new_net clock_leaf_${leaf_index}]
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
            foreach register $group {
                lassign $register name x y domain mterm
                set iterm [[$block findInst $name] findITerm $mterm]
                if {[$iterm getNet] ne $net} { move_iterm $iterm $net }
            }
            lappend cluster_leaves $gate
        }
    }
    lappend taps [list $cluster_leaves $tie]
}

# Each SRAM clock pin gets a free leaf of its own beside the pin, on the tap
# nearest to it, so that the pin passes the same cells as its registers.
set tap_centres [lmap tap $taps { dcc_centroid [lmap leaf [lindex $tap 0] { list x {*}[dcc_inst_centre $leaf] }] }]
foreach iterm $macro_pins {
    set macro [$iterm getInst]
    set box [$iterm getBBox]
    set pin [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set nearest 0
    set best ""
    foreach centre $tap_centres index [lsearch -all $tap_centres *] {
        set distance [expr {abs([lindex $centre 0] - [lindex $pin 0]) + abs([lindex $centre 1] - [lindex $pin 1])}]
        if {$best eq "" || $distance < $best} { set best $distance; set nearest $index }
    }
    regsub {\..*} [$macro getName] "" wrapper
    set name ${wrapper}_[[$iterm getMTerm] getName]_leaf
    set gate [new_cell $gate_cell $name $pin]
    set net [new_net ${name}_clock]
    [$gate findITerm GCLK] connect $net
    lassign [lindex $taps $nearest] tap_leaves tie
    [$gate findITerm GATE] connect [[$tie findITerm HI] getNet]
    [$gate findITerm SCE] connect [[$tie findITerm LO] getNet]
    move_iterm $iterm $net
    lset taps $nearest 0 [concat $tap_leaves [list $gate]]
}

# -----------------------------------------------------------------------------
# Taps, branches and the root
# -----------------------------------------------------------------------------

if {$::env(DCC_CLOCK_TRUNK) eq "leaves"} {
    # The tree builder makes the trunk from the root to the leaf gates.
    set tap_count 0
    set branches {}
    foreach tap $taps {
        foreach leaf [lindex $tap 0] { move_iterm [$leaf findITerm CLK] $root_net }
    }
} else {
    # A cluster whose registers lie apart gets many small leaves, so its leaves
    # are shared among taps of at most DCC_CLOCK_TAP_LEAVES each.
    set tap_items {}
    set tap_count 0
    foreach tap $taps {
        set items [lmap leaf [lindex $tap 0] { list [$leaf getName] {*}[dcc_inst_centre $leaf] }]
        foreach group [dcc_bisect $items $::env(DCC_CLOCK_TAP_LEAVES)] {
            set location [dcc_centroid $group]
            set buffer [new_cell $tap_cell clock_tap_$tap_count $location]
            set net [new_net clock_tap_$tap_count]
            [output_iterm $buffer] connect $net
            foreach item $group { move_iterm [[$block findInst [lindex $item 0]] findITerm CLK] $net }
            lappend tap_items [list clock_tap_$tap_count {*}$location]
            incr tap_count
        }
    }

    set branches [dcc_bisect $tap_items $::env(DCC_CLOCK_BRANCH)]
    foreach branch $branches index [lsearch -all $branches *] {
        set buffer [new_cell $::env(DCC_CLOCK_TRUNK_CELL) clock_branch_$index [dcc_centroid $branch]]
        set net [new_net clock_branch_$index]
        [output_iterm $buffer] connect $net
        [$buffer findITerm A] connect $root_net
        foreach tap $branch { move_iterm [[$block findInst [lindex $tap 0]] findITerm A] $net }
    }
}

set left {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]
    if {![string match clock_branch_* $name] && ![is_gate [$iterm getInst]]} { lappend left $name }
}
if {[llength $left]} { utl::error FLW 977 "Left on the root net: [lrange $left 0 9]" }

utl::info FLW 978 "core_clk: [llength $branches] branches, $tap_count taps on [llength $taps] clusters,\
    [expr {$leaf_index + [llength $reused]}] register leaves ([llength $reused] original gates),\
    [llength $macro_pins] SRAM leaves."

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
        set pins [lrange [load_pins $inst] 0 5]
        dict set samples [$inst getName] $pins
        lappend means [mean_arrival $pins]
    }
    set means [lsort -real $means]
    set latest [lindex $means [expr {int([llength $means] * $::env(DCC_CLOCK_BALANCE_RANK))}]]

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
    if {$::env(DCC_CLOCK_TRUNK) ne "builder"} {
        dcc_balance_level clock_branch_* $::env(DCC_CLOCK_TRUNK_SIZES)
        dcc_balance_level clock_tap_*    $::env(DCC_CLOCK_TRUNK_SIZES)
    }
    dcc_balance_level *_leaf*        $::env(DCC_CLOCK_GATE_SIZES)
    unset_propagated_clock [all_clocks]
}
