# =============================================================================
# dcc_scan.sdc : revision E scan chain ports, every mode
# =============================================================================

# Chains 0 to 6 run on core_clk and chain 7 on ring_clk. Each port takes the
# budget that its mode sets in scan_port_delay, against its own chain's clock.

set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core -max $scan_port_delay $core_chains
set_input_delay  {*}$core -min 0.00             $core_chains
set_output_delay {*}$core -max $scan_port_delay $core_outs
set_output_delay {*}$core -min 0.00             $core_outs

set_input_delay  {*}$ring -max $scan_port_delay [get_ports {scan_in[7]}]
set_input_delay  {*}$ring -min 0.00             [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $scan_port_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.00             [get_ports {scan_out[7]}]
