// =============================================================================
// bad_scan.v : small scan netlist with a long and an inverted chain
// =============================================================================
// Every chain holds three flops, as bad_scan_chains.log records, except
// chain 2, which holds four, and chain 5, whose output is inverted.

module dcc (
  input         core_clk,
  input         core_rst_n,
  input         ring_clk,
  input         ring_rst_n,
  input  [13:0] adc_data,
  input         adc_valid,
  output [63:0] spec_tdata,
  output        spec_tvalid,
  output        spec_tlast,
  input         spec_tready,
  output [23:0] est_timing,
  output [23:0] est_phase,
  output [23:0] est_drift,
  output        est_valid,
  input  [7:0]  ring_in_data,
  input         ring_in_valid,
  output [7:0]  ring_out_data,
  output        ring_out_valid,
  input         scan_en,
  input         scan_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  assign spec_tdata     = 64'd0;
  assign spec_tvalid    = 1'b0;
  assign spec_tlast     = 1'b0;
  assign est_timing     = 24'd0;
  assign est_phase      = 24'd0;
  assign est_drift      = 24'd0;
  assign est_valid      = 1'b0;
  assign ring_out_data  = 8'd0;
  assign ring_out_valid = 1'b0;

  wire [4:0] link [8];
  wire       chain_5_end;

  genvar chain;
  genvar stage;
  for (chain = 0; chain < 8; chain = chain + 1) begin : g_chain
    localparam integer STAGES = chain == 2 ? 4 : 3;
    assign link[chain][0] = scan_in[chain];
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
      sky130_fd_sc_hd__sdfxtp_1 flop (
        .CLK (chain == 7 ? ring_clk : core_clk),
        .D   (1'b0),
        .SCD (link[chain][stage]),
        .SCE (scan_en),
        .Q   (link[chain][stage + 1])
      );
    end
    if (chain != 5) begin : g_out
      assign scan_out[chain] = link[chain][STAGES];
    end
  end

  sky130_fd_sc_hd__inv_1 chain_5_inverter (
    .A (link[5][3]),
    .Y (scan_out[5])
  );

endmodule
