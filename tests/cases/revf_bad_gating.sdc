# =============================================================================
# revf_bad_gating.sdc : revision F's functional constraints with a setup
# uncertainty that no port gate's enable can meet
# =============================================================================
# Read from the project's root. A setup uncertainty of 7.0 ns at a 10.0 ns
# period leaves each port gate's enable path, which starts at a register on
# the same clock and has at most about 6.8 ns of slack at ss, negative.

source constraints/reve/dcc_func.sdc
set_clock_uncertainty -setup 7.0 [get_clocks core_clk]
