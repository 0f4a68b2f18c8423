# =============================================================================
# bad_block.sdc : clock of the small bad block
# =============================================================================

create_clock -name core_clk -period 12.500 [get_ports core_clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports core_clk]
