# =============================================================================
# dcc_shift.sdc : revision F scan shift constraints at 20 MHz
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 50.000 [get_ports core_clk]
create_clock -name ring_clk -period 50.000 [get_ports ring_clk]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Shift holds the clock gates open and takes every flop reset from the ports.
# scan_en stays free, so that its tree is timed for both shift and capture.
set_case_analysis 1 [get_ports scan_mode]

source constraints/revf/dcc_common.sdc

# Scan mode bypasses the reset synchronizers, so each reset port reaches its
# domain's flops directly. The tester changes a reset only while both clocks
# are stopped and restarts them no sooner than the 10 ns bound after it
# (Wenatchee-DCC Integration Notes, section 7), so no clock edge meets a
# release and its hold check is void.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# -----------------------------------------------------------------------------
# core_clk ports
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

set core_inputs  [get_ports {adc_data[*] adc_valid spec_tready}]
set core_outputs [get_ports {spec_tdata[*] spec_tvalid spec_tlast est_timing[*] est_phase[*] est_drift[*] est_valid}]

set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min 0.00 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.00 $core_outputs

# -----------------------------------------------------------------------------
# ring_clk ports
# -----------------------------------------------------------------------------

set_input_delay  {*}$ring -max 10.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay  {*}$ring -min 0.00 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 10.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0.00 [get_ports {ring_out_data[*] ring_out_valid}]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

set_input_delay  {*}$core -max 10.0 [get_ports scan_en]
set_input_delay  {*}$core -min 0.00 [get_ports scan_en]

set scan_port_delay 10.0
source constraints/reve/dcc_scan.sdc
