# =============================================================================
# after_resize.tcl : setup repair before legalization
# =============================================================================

# Setup is repaired at both corners' libraries under ideal clocks, so that
# the placed design meets the slack budget before the tree is built.
estimate_parasitics -placement
repair_timing_helper -setup
