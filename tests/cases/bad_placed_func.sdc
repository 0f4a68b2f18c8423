# =============================================================================
# bad_placed_func.sdc : func constraints naming a missing port
# =============================================================================

source constraints/dcc_func.sdc

set_input_delay -clock core_clk -max 5.00 [get_ports adc_strobe]
