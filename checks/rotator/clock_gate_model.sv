// ============================================================================
// clock_gate_model.sv    Gate cell behaviour for formal runs
// ============================================================================

// The enable passes a latch that is open while the clock is low, so the
// gated clock carries only whole high phases.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
