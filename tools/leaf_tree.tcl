# =============================================================================
# leaf_tree.tcl : the router's tree options below own leaf gates
# =============================================================================

# The router's tree builder balances a net that holds an SRAM clock pin to
# the insertion delay of the SRAM's view, which OpenROAD's builder has no
# option to turn off. Below the project's own leaf gates the tree is
# balanced to the pins themselves.
proc layout_leaf_tree_options {} {
    return [list -no_insertion_delay]
}
