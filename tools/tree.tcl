# =============================================================================
# tree.tcl : the router's own clock tree options
# =============================================================================

# The router's tree builder spends skew on setup slack unless it is given a
# bound, which OpenROAD's command line has no option for.
proc layout_tree_options {skew} {
    return [list -max_skew $skew]
}
