# =============================================================================
# dcc_func.sdc : revision F functional mode constraints at 100 MHz
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 10.000 [get_ports core_clk]
create_clock -name ring_clk -period 50.000 [get_ports ring_clk]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Scan is off in functional mode, so the clock gates and reset bypasses
# are fixed in their functional state.
set_case_analysis 0 [get_ports scan_mode]

# The layout's own constraints set scan_enable_free, so that the flow times
# the shift paths and repairs their hold. Sign-off holds it low here.
if {![info exists ::scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/revf/dcc_common.sdc

# Reset release is retimed by the synchronizers, so a hold check is meaningless.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# -----------------------------------------------------------------------------
# core_clk ports
# -----------------------------------------------------------------------------

# Each budget keeps its share of the period and counts from the mean clock
# arrival at the port registers, so the tree's insertion does not come off it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$core -max 4.00 [get_ports {adc_data[*] adc_valid}]
set_input_delay  {*}$core -min 0.00 [get_ports {adc_data[*] adc_valid}]

set_input_delay  {*}$core -max 5.00 [get_ports spec_tready]
set_input_delay  {*}$core -min 0.00 [get_ports spec_tready]
set_output_delay {*}$core -max 5.00 [get_ports {spec_tdata[*] spec_tvalid spec_tlast}]
set_output_delay {*}$core -min 0.00 [get_ports {spec_tdata[*] spec_tvalid spec_tlast}]

set_output_delay {*}$core -max 4.48 [get_ports {est_timing[*] est_phase[*] est_drift[*] est_valid}]
set_output_delay {*}$core -min 0.00 [get_ports {est_timing[*] est_phase[*] est_drift[*] est_valid}]

# -----------------------------------------------------------------------------
# ring_clk ports
# -----------------------------------------------------------------------------

set_input_delay  {*}$ring -max 20.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay  {*}$ring -min 0.00 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0.00 [get_ports {ring_out_data[*] ring_out_valid}]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# The chains carry no traffic in this mode, and the 10 ns shift budget
# cannot stand against a 10 ns period. They take half the period, as the
# spectrum interface does.
set scan_port_delay 5.0
source constraints/reve/dcc_scan.sdc

# The layout times scan_en at the functional period. It keeps the share of
# the period that the 10 ns shift budget takes at 50 ns.
if {[info exists ::scan_enable_free]} {
    set_input_delay {*}$core -max 2.00 [get_ports scan_en]
    set_input_delay {*}$core -min 0.00 [get_ports scan_en]
}
