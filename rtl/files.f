rtl/dcc_sync.sv
rtl/dcc_reset_sync.sv
rtl/dcc_reset_bridge.sv
rtl/dcc_clock_gate.sv
rtl/dcc_sram_256x32.sv
rtl/dcc_sram_512x32.sv
rtl/dcc_fft_address.sv
rtl/dcc_ring_node.sv
rtl/dcc_registers.sv
rtl/dcc_capture.sv
rtl/dcc_lane.sv
rtl/dcc_correlator.sv
rtl/dcc_butterfly.sv
rtl/dcc_fft.sv
rtl/dcc_complex_multiplier.sv
rtl/dcc_phase_index.sv
rtl/dcc_split_combine.sv
rtl/dcc_cordic.sv
rtl/dcc_rotator.sv
rtl/dcc_tracker.sv
rtl/dcc_average.sv
rtl/dcc_spectrum_out.sv
rtl/dcc_sequencer.sv
rtl/dcc.sv
