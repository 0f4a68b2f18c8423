// ============================================================================
// dcc_reset_bridge.sv    Reset state of another clock domain
// ============================================================================

module dcc_reset_bridge (
  input  logic clk,
  input  logic source_rst_n,
  output logic source_in_reset
);

  logic caught;
  logic stage1;

  // The catch flop holds even a short source reset until the next edge of
  // this clock. The two stages behind it are never reset, so they show the
  // source state while this domain is in reset too.
  always_ff @(posedge clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      caught <= 1'b1;
    end else begin
      caught <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    stage1          <= caught;
    source_in_reset <= stage1;
  end

endmodule
