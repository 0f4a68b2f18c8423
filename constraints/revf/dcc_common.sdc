# =============================================================================
# dcc_common.sdc : revision F constraints shared by every mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock uncertainty
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]
set_clock_uncertainty -setup 1.500 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.050 [get_clocks ring_clk]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

# The SRAMs' own 0.04 ns limit on their address and mask pins lies below what
# any cell gives at ss. Those pins are held to this design limit instead, as
# the timer takes no transition limit on a single pin.
set_max_transition 0.75 [current_design]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# The bounds run between the registers of the two domains, not between the
# clocks, so that a port timed against one clock (scan_en) keeps its own
# budget into the other domain's registers.
set core_registers [all_registers -clock core_clk]
set ring_registers [all_registers -clock ring_clk]

# ring_clk and core_clk are asynchronous. Every ring-to-core path ends on a
# two-flop synchronizer or on data held under the four-phase handshake, which
# is sampled one synchronized request later, so one core period bounds it.
set_max_delay 10.0 -ignore_clock_latency -from $ring_registers -to $core_registers

# Hold between asynchronous clocks has no meaning, the bound above stands.
set_false_path -hold -from $ring_registers -to $core_registers

# Core-to-ring paths end on synchronizers or on held read data, bounded alike.
set_max_delay 10.0 -ignore_clock_latency -from $core_registers -to $ring_registers

# Hold between asynchronous clocks has no meaning, the bound above stands.
set_false_path -hold -from $core_registers -to $ring_registers

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# The reset ports are asserted with no relation to either clock, so they take
# the crossing bound. Each mode gives the reason for its release.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# Reset assertion is asynchronous, so its paths are bounded like crossings.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
