# =============================================================================
# bad_placed_shift.sdc : shift constraints with an exception on nothing
# =============================================================================

source constraints/dcc_shift.sdc

set_multicycle_path 2 -setup -to [get_pins u_capture.sample_count_old*/D]
