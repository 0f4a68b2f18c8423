// ============================================================================
// gate_share_monitor.sv    SRAM port select and gate-open counts
// ============================================================================

`timescale 1ns/1ps

module gate_share_port #(
  parameter string WRAPPER = "",
  parameter int    PORT    = 0
) (
  input logic clock,
  input logic select_n
);

  longint cycles  = 0;
  longint low     = 0;
  longint open    = 0;
  longint ends    = 0;
  longint unknown = 0;
  logic   low_before = 1'b0;

  // Read at the rising edge, before the wrapper's nonblocking update, so that
  // each edge sees the select of the cycle that it ends.
  always @(posedge clock) begin
    cycles++;
    if (select_n === 1'b0)
      low++;
    if (select_n === 1'b0 || low_before)
      open++;
    if (select_n !== 1'b0 && low_before)
      ends++;
    if (select_n !== 1'b0 && select_n !== 1'b1)
      unknown++;
    low_before = (select_n === 1'b0);
  end

  final
    $display("gate_share %s %0d cycles %0d low %0d open %0d ends %0d unknown %0d",
             WRAPPER, PORT, cycles, low, open, ends, unknown);

endmodule

module gate_share_monitor;

  real first_edge_ns = -1.0;
  real last_edge_ns  = -1.0;

  always @(posedge dcc_tb.core_clk) begin
    if (first_edge_ns < 0.0)
      first_edge_ns = $realtime;
    last_edge_ns = $realtime;
  end

  final
    $display("gate_share window first_edge_ns %.3f last_edge_ns %.3f end_ns %.3f",
             first_edge_ns, last_edge_ns, $realtime);

  // Ports
  gate_share_port #("u_capture_ram",  0) u_capture_0  (dcc_tb.core_clk, dcc_tb.dut.u_capture_ram.select0_n);
  gate_share_port #("u_capture_ram",  1) u_capture_1  (dcc_tb.core_clk, dcc_tb.dut.u_capture_ram.select1_n);
  gate_share_port #("u_template_ram", 0) u_template_0 (dcc_tb.core_clk, dcc_tb.dut.u_template_ram.select0_n);
  gate_share_port #("u_template_ram", 1) u_template_1 (dcc_tb.core_clk, dcc_tb.dut.u_template_ram.select1_n);
  gate_share_port #("u_fft0_ram",     0) u_fft0_0     (dcc_tb.core_clk, dcc_tb.dut.u_fft0_ram.select0_n);
  gate_share_port #("u_fft0_ram",     1) u_fft0_1     (dcc_tb.core_clk, dcc_tb.dut.u_fft0_ram.select1_n);
  gate_share_port #("u_fft1_ram",     0) u_fft1_0     (dcc_tb.core_clk, dcc_tb.dut.u_fft1_ram.select0_n);
  gate_share_port #("u_fft1_ram",     1) u_fft1_1     (dcc_tb.core_clk, dcc_tb.dut.u_fft1_ram.select1_n);
  gate_share_port #("u_avg_re_ram",   0) u_avg_re_0   (dcc_tb.core_clk, dcc_tb.dut.u_avg_re_ram.select0_n);
  gate_share_port #("u_avg_re_ram",   1) u_avg_re_1   (dcc_tb.core_clk, dcc_tb.dut.u_avg_re_ram.select1_n);
  gate_share_port #("u_avg_im_ram",   0) u_avg_im_0   (dcc_tb.core_clk, dcc_tb.dut.u_avg_im_ram.select0_n);
  gate_share_port #("u_avg_im_ram",   1) u_avg_im_1   (dcc_tb.core_clk, dcc_tb.dut.u_avg_im_ram.select1_n);
  gate_share_port #("u_table_ram",    0) u_table_0    (dcc_tb.core_clk, dcc_tb.dut.u_table_ram.select0_n);
  gate_share_port #("u_table_ram",    1) u_table_1    (dcc_tb.core_clk, dcc_tb.dut.u_table_ram.select1_n);

endmodule
