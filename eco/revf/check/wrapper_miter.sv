// ============================================================================
// wrapper_miter.sv    Revision E and F 256x32 wrappers on one trace
// ============================================================================

module revf_wrapper_miter (
  input logic        rst_n,
  input logic        port0_en,
  input logic        port0_we,
  input logic [3:0]  port0_mask,
  input logic [7:0]  port0_addr,
  input logic [31:0] port0_wdata,
  input logic        port1_en,
  input logic [7:0]  port1_addr
);

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  // Each formal step is half a period, so the clock toggles at every step.
  (* gclk *) logic step;
  logic clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

  // --------------------------------------------------------------------------
  // Wrappers
  // --------------------------------------------------------------------------

  logic [31:0] port0_rdata_e;
  logic [31:0] port0_rdata_f;
  logic [31:0] port1_rdata_e;
  logic [31:0] port1_rdata_f;

  reve_sram_256x32 u_reve (
    .clk (clk), .rst_n (rst_n),
    .port0_en (port0_en), .port0_we (port0_we), .port0_mask (port0_mask),
    .port0_addr (port0_addr), .port0_wdata (port0_wdata), .port0_rdata (port0_rdata_e),
    .port1_en (port1_en), .port1_addr (port1_addr), .port1_rdata (port1_rdata_e)
  );

  dcc_sram_256x32 u_revf (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .port0_en (port0_en), .port0_we (port0_we), .port0_mask (port0_mask),
    .port0_addr (port0_addr), .port0_wdata (port0_wdata), .port0_rdata (port0_rdata_f),
    .port1_en (port1_en), .port1_addr (port1_addr), .port1_rdata (port1_rdata_f)
  );

  // Four addresses stand for the array, with the same override in both
  // copies. The request addresses stay below four, so the model's collision
  // rule sees whole addresses.
  defparam u_reve.u_macro.DEPTH      = 4;
  defparam u_reve.u_macro.ADDR_WIDTH = 2;
  defparam u_revf.u_macro.DEPTH      = 4;
  defparam u_revf.u_macro.ADDR_WIDTH = 2;

  // --------------------------------------------------------------------------
  // Access rules
  // --------------------------------------------------------------------------

  logic started = 1'b0;

  always @(posedge step)
    started <= 1'b1;

  // The core reset is held in the first step. It may fall at any step and
  // is released only while the clock is low, so that the next rising edge
  // is the first one out of reset, as after the synchronizer.
  always @(*) begin
    if (!started)
      assume (!rst_n);
    assume (port0_addr < 8'd4);
    assume (port1_addr < 8'd4);
    assume (!(port0_en && port0_we && port1_en && port0_addr == port1_addr));
  end

  logic rst_n_last = 1'b0;

  always @(posedge step)
    rst_n_last <= rst_n;

  always @(*) begin
    if (started && rst_n && !rst_n_last)
      assume (!clk);
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always @(*) begin
    if (started) begin
      assert (port0_rdata_e == port0_rdata_f);
      assert (port1_rdata_e == port1_rdata_f);
    end
  end

endmodule
