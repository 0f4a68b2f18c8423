# =============================================================================
# tree.tcl : the router's own clock tree options
# =============================================================================

# The router's tree builder spends skew on setup slack unless it is given a
# bound, which OpenROAD's command line has no option for.
proc layout_tree_options {skew} {
    return [list -max_skew $skew]
}

# The router evens out a routed tree in place, on extracted wires, and
# reroutes the nets that it changes. OpenROAD has no such command.
proc layout_even_tree {skew rules} {
    repair_clock_tree -max_skew $skew -judge_by skew -rounds 4 -more_rounds \
        -extract_args [list -ext_model_file $rules]
}
