// =============================================================================
// bad_reset.sv : small top whose est_valid flop has no reset
// =============================================================================

module dcc (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [13:0] adc_data,
  input  logic        adc_valid,
  output logic [63:0] spec_tdata,
  output logic        spec_tvalid,
  output logic        spec_tlast,
  input  logic        spec_tready,
  output logic [23:0] est_timing,
  output logic [23:0] est_phase,
  output logic [23:0] est_drift,
  output logic        est_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [23:0] timing;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timing <= '0;
    end else if (adc_valid) begin
      timing <= timing + 24'd1;
    end
  end

  // The valid flop misses its reset and holds its unknown start value.
  always_ff @(posedge core_clk) begin
    est_valid <= est_valid & ~adc_valid;
  end

  assign est_timing     = timing;
  assign est_phase      = '0;
  assign est_drift      = '0;
  assign spec_tdata     = '0;
  assign spec_tvalid    = 1'b0;
  assign spec_tlast     = 1'b0;
  assign ring_out_data  = '0;
  assign ring_out_valid = 1'b0;
  assign scan_out       = '0;

endmodule
