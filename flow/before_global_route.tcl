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
