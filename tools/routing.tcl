# =============================================================================
# routing.tcl : the router's own per-net layer ranges
# =============================================================================

# OpenROAD's command line sets routing layers for all signal nets at once.
# The router also takes a range for single nets, which its global and
# detailed routers and its repairs keep to.
proc layout_net_layers {nets layers} {
    if {![llength $nets]} return
    set_net_routing -layers $layers {*}$nets
}
