# =============================================================================
# revision_b.tcl : metal-only respin of the routed revision A
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design revision_a.odb revision_a.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DCC_SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# Moves a pin to another net (NULL leaves it open), prints the move and
# notes both nets for rerouting. The tie and spare cells and their nets are
# dont_touch, which the database enforces on every connection, so the flag
# is lifted for the move and set again after it.
set ::touched {}
proc move_pin {change iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set old_name [expr {$old eq "NULL" ? "(open)" : [$old getName]}]
    set new_name [expr {$net eq "NULL" ? "(open)" : [$net getName]}]

    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::touched [$old getName] $old
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set ::touched [$net getName] $net
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    puts [format "%-9s %-26s %-30s -> %s" $change $name $old_name $new_name]
}

# The flop of an RTL register, by its instance name or the synthesized
# name that starts with it.
proc find_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [$inst getName]
        if {$inst_name ne $name && [string first "$name\$" $inst_name] != 0} continue
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
        lappend found $inst
    }
    if {[llength $found] != 1} {
        utl::error FLW 960 "Register $name has [llength $found] flops in the routed database, not one."
    }
    set inst [lindex $found 0]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 961 "Register $name ([$inst getName]) has no net on Q."
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 962 "Net $name exists already."
    }
    return [odb::dbNet_create $block $name]
}

# The pins move between the two global route calls, so that the router
# takes up only the nets that they touch.
global_route -start_incremental

puts [format "%-9s %-26s %-30s    %s" Change Pin "Net in revision A" "Net in revision B"]

# -----------------------------------------------------------------------------
# Change 1, template rounding
# -----------------------------------------------------------------------------

# ROUND moves from the low output of its tie cell to the high one, and the
# high output takes the unloaded net in exchange.
set round_tie [$block findInst u_round_tie]
if {$round_tie eq "NULL"} {
    utl::error FLW 963 "No tie cell u_round_tie."
}
set round [[$round_tie findITerm LO] getNet]
set spare_high [[$round_tie findITerm HI] getNet]
if {$round eq "NULL" || [llength [$round getITerms]] < 2} {
    utl::error FLW 964 "u_round_tie/LO drives no ROUND load."
}
move_pin round [$round_tie findITerm LO] $spare_high
move_pin round [$round_tie findITerm HI] $round

# -----------------------------------------------------------------------------
# Change 2, sticky lost-lock bit
# -----------------------------------------------------------------------------

set pulse_register [find_register $::env(DCC_PULSE_REGISTER)]
set clear_register [find_register $::env(DCC_CLEAR_REGISTER)]
set pulse [[$pulse_register findITerm Q] getNet]
set clear [[$clear_register findITerm Q] getNet]

# The STATUS read path is every load of the lost-lock tie's low output.
set lost_lock_tie [$block findInst u_lost_lock_tie]
if {$lost_lock_tie eq "NULL"} {
    utl::error FLW 965 "No tie cell u_lost_lock_tie."
}
set reads {}
foreach iterm [[[$lost_lock_tie findITerm LO] getNet] getITerms] {
    if {[$iterm getInst] ne $lost_lock_tie} { lappend reads $iterm }
}
if {![llength $reads]} {
    utl::error FLW 966 "u_lost_lock_tie/LO drives no STATUS read gate."
}

# A spare set is a tie cell whose low output holds every input of one
# inverter, NAND2, NOR2 and MUX2 and the data input of one scan flop.
set kinds {
    inv   sky130_fd_sc_hd__inv_2    {A}
    nand2 sky130_fd_sc_hd__nand2_2  {A B}
    nor2  sky130_fd_sc_hd__nor2_2   {A B}
    mux2  sky130_fd_sc_hd__mux2_2   {A0 A1 S}
    flop  sky130_fd_sc_hd__sdfrtp_1 {D}
}
set sets {}
foreach tie [$block getInsts] {
    if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set low [[$tie findITerm LO] getNet]
    if {$low eq "NULL"} continue
    set cells [dict create tie $tie]
    foreach iterm [$low getITerms] {
        set inst [$iterm getInst]
        foreach {kind master pins} $kinds {
            if {[[$inst getMaster] getName] ne $master} continue
            set free 1
            foreach pin $pins {
                if {[[$inst findITerm $pin] getNet] ne $low} { set free 0 }
            }
            if {$free} { dict set cells $kind $inst }
        }
    }
    if {[dict size $cells] == [llength $kinds] / 3 + 1} { lappend sets $cells }
}
if {![llength $sets]} {
    utl::error FLW 967 "No free spare set found."
}

# The set with the least Manhattan distance from the middle of its cells to
# the two registers and every read gate is taken.
set targets [list $pulse_register $clear_register]
foreach iterm $reads { lappend targets [$iterm getInst] }
set best {}
foreach cells $sets {
    set x 0.0
    set y 0.0
    dict for {kind inst} $cells {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx / [dict size $cells]}]
        set y [expr {$y + $cy / [dict size $cells]}]
    }
    set distance 0.0
    foreach target $targets {
        lassign [centre $target] tx ty
        set distance [expr {$distance + abs($tx - $x) + abs($ty - $y)}]
    }
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y $cells] }
}
lassign $best distance x y spare
set dbu [$block getDbUnitsPerMicron]
puts [format "Spare set of %s at (%.1f, %.1f) um, %.1f um from the registers and read gates, of %d free sets" \
    [[dict get $spare tie] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$distance / $dbu}] [llength $sets]]
puts [format "Pulse register %s, clear register %s" [$pulse_register getName] [$clear_register getName]]

set flop [dict get $spare flop]
set mux  [dict get $spare mux2]
set nor  [dict get $spare nor2]
set inv  [dict get $spare inv]
# The flop's output net takes the name of the RTL register that it
# implements, so that equivalence pairs the two.
set bit [[$flop findITerm Q] getNet]
if {$bit eq "NULL"} {
    set bit [new_net $::env(DCC_BIT_REGISTER)]
} else {
    if {[$block findNet $::env(DCC_BIT_REGISTER)] ne "NULL"} {
        utl::error FLW 962 "Net $::env(DCC_BIT_REGISTER) exists already."
    }
    puts [format "%-9s %-26s %-30s -> %s" lost_lock "[$flop getName]/Q" [$bit getName] $::env(DCC_BIT_REGISTER)]
    $bit rename $::env(DCC_BIT_REGISTER)
}

# next = pulse or (bit and not clear): the multiplexer holds the bit or,
# while the clear strobe is high, selects the tie-low net on A1.
set held   [new_net lost_lock_held]
set next_n [new_net lost_lock_next_n]
set next   [new_net lost_lock_next]
move_pin lost_lock [$mux findITerm A0] $bit
move_pin lost_lock [$mux findITerm S]  $clear
move_pin lost_lock [$mux findITerm X]  $held
move_pin lost_lock [$nor findITerm A]  $pulse
move_pin lost_lock [$nor findITerm B]  $held
move_pin lost_lock [$nor findITerm Y]  $next_n
move_pin lost_lock [$inv findITerm A]  $next_n
move_pin lost_lock [$inv findITerm Y]  $next
move_pin lost_lock [$flop findITerm D] $next
foreach iterm $reads {
    move_pin lost_lock $iterm $bit
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Touched nets lose their wires
set rerouted 0
dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "Nets rerouted: $rerouted ([join [lsort [dict keys $::touched]] {, }])"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_5_revision_b_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_revision_b_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Antenna repair would add diodes, which a metal-only change cannot, so a
# violation is reported and left to the sign-off.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_5_revision_b_antennas.log]
puts "Antenna violations after rerouting: $antennas"

# The database is written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/5_5_revision_b.odb

# -----------------------------------------------------------------------------
# Extraction and figures
# -----------------------------------------------------------------------------

# As in the repair of revision A, the kit's maximum rules serve the slow
# corner and its minimum rules the fast one, with the kit's cut resistances.
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(DCC_CUT_RESISTANCE) {
    [$tech findLayer $layer] setResistance $ohms
}
foreach corner $::env(CORNERS) {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $::env(DCC_RCX_RULES) $corner]
    write_spef $::env(RESULTS_DIR)/5_5_revision_b_$corner.spef
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_revision_b_$corner.spef
}

foreach corner $::env(CORNERS) {
    puts [format "%-5s setup %.3f ns, hold %.3f ns, setup TNS %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
        [sta::total_negative_slack -max -corner $corner]]
}
report_checks -path_delay min_max -through [get_pins [$inv getName]/Y]
report_checks -path_delay min_max -from [get_pins [$flop getName]/CLK] -through [get_pins [$flop getName]/Q]
report_check_types -max_slew -max_capacitance -violators
