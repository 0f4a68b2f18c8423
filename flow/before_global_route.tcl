# =============================================================================
# before_global_route.tcl : padding, layers and capacity for the global route
# =============================================================================

source $::env(DCC_ROOT)/flow/padding.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The lower layers lose most capacity to pins, rails and the macros' faces.
# The adjustments are set here and not at the floorplan, because the placer
# reads them too and would spread the cells for them.
foreach {layer adjustment} $::env(DCC_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# -----------------------------------------------------------------------------
# Long nets on met3 and met4
# -----------------------------------------------------------------------------

# In R6 the nets routed over 300 um long carried 45% of their wire on met1
# and met2, where the channel overflowed, while met3 and met4 stood half
# empty. Nets that span more than DCC_LONG_NET um at placement are held to
# the upper pair, which also cuts their resistance per micron to a fifth.
source $::env(DCC_TOOLS)/routing.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {$::env(DCC_LONG_NET) * $dbu}]
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $reach} {
        lappend long_nets [$net getName]
    }
}
layout_net_layers $long_nets met3-met4
utl::info FLW 940 "[llength $long_nets] nets longer than $::env(DCC_LONG_NET) um held to met3 and met4."
