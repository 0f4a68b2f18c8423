// ============================================================================
// rotator_miter.sv    Rotator and mutated rotator on one trace
// ============================================================================

module rotator_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [1:0]  command,
  input logic        first,
  input logic [15:0] offset,
  input logic [7:0]  band_low,
  input logic [7:0]  band_high,
  input logic [4:0]  fft_exponent,
  input logic [15:0] fft_max,
  input logic [23:0] delay,
  input logic [23:0] phase_track,
  input logic [23:0] phase_predicted,
  input logic [4:0]  average_shift_pa,
  input logic [31:0] average_max,
  input logic        residual_done,
  input logic [31:0] fft0_rd_data,
  input logic [31:0] fft1_rd_data,
  input logic [31:0] table_rdata,
  input logic [31:0] avg_re_rd_data,
  input logic [31:0] avg_im_rd_data
);

  // --------------------------------------------------------------------------
  // Two copies on the same inputs
  // --------------------------------------------------------------------------

  `define ROTATOR_PORTS(prefix) \
    .clk (clk), .rst_n (rst_n), .start (start), .command (command), .first (first), \
    .offset (offset), .band_low (band_low), .band_high (band_high), \
    .fft_exponent (fft_exponent), .fft_max (fft_max), .delay (delay), \
    .phase_track (phase_track), .phase_predicted (phase_predicted), \
    .average_shift_pa (average_shift_pa), .average_max (average_max), \
    .residual_done (residual_done), .fft0_rd_data (fft0_rd_data), \
    .fft1_rd_data (fft1_rd_data), .table_rdata (table_rdata), \
    .avg_re_rd_data (avg_re_rd_data), .avg_im_rd_data (avg_im_rd_data), \
    .done (prefix``_done), .busy (prefix``_busy), .phase_error (prefix``_phase_error), \
    .exponent (prefix``_exponent), .saturated (prefix``_saturated), \
    .angle_low_valid (prefix``_angle_low_valid), .angle_high_valid (prefix``_angle_high_valid), \
    .angle (prefix``_angle), .band_width (prefix``_band_width), \
    .bin_valid (prefix``_bin_valid), .bin_index (prefix``_bin_index), \
    .bin_re (prefix``_bin_re), .bin_im (prefix``_bin_im), .inverse_max (prefix``_inverse_max), \
    .fft0_en (prefix``_fft0_en), .fft0_we (prefix``_fft0_we), .fft0_mask (prefix``_fft0_mask), \
    .fft0_addr (prefix``_fft0_addr), .fft0_wdata (prefix``_fft0_wdata), \
    .fft1_en (prefix``_fft1_en), .fft1_we (prefix``_fft1_we), .fft1_mask (prefix``_fft1_mask), \
    .fft1_addr (prefix``_fft1_addr), .fft1_wdata (prefix``_fft1_wdata), \
    .fft0_rd_en (prefix``_fft0_rd_en), .fft0_rd_addr (prefix``_fft0_rd_addr), \
    .fft1_rd_en (prefix``_fft1_rd_en), .fft1_rd_addr (prefix``_fft1_rd_addr), \
    .table_en (prefix``_table_en), .table_we (prefix``_table_we), .table_mask (prefix``_table_mask), \
    .table_addr (prefix``_table_addr), .table_wdata (prefix``_table_wdata), \
    .avg_rd_en (prefix``_avg_rd_en), .avg_rd_addr (prefix``_avg_rd_addr)

  `define ROTATOR_OUTPUTS(prefix) \
    logic        prefix``_done; \
    logic        prefix``_busy; \
    logic [23:0] prefix``_phase_error; \
    logic [5:0]  prefix``_exponent; \
    logic        prefix``_saturated; \
    logic        prefix``_angle_low_valid; \
    logic        prefix``_angle_high_valid; \
    logic [23:0] prefix``_angle; \
    logic [8:0]  prefix``_band_width; \
    logic        prefix``_bin_valid; \
    logic [7:0]  prefix``_bin_index; \
    logic [15:0] prefix``_bin_re; \
    logic [15:0] prefix``_bin_im; \
    logic [15:0] prefix``_inverse_max; \
    logic        prefix``_fft0_en; \
    logic        prefix``_fft0_we; \
    logic [3:0]  prefix``_fft0_mask; \
    logic [7:0]  prefix``_fft0_addr; \
    logic [31:0] prefix``_fft0_wdata; \
    logic        prefix``_fft1_en; \
    logic        prefix``_fft1_we; \
    logic [3:0]  prefix``_fft1_mask; \
    logic [7:0]  prefix``_fft1_addr; \
    logic [31:0] prefix``_fft1_wdata; \
    logic        prefix``_fft0_rd_en; \
    logic [7:0]  prefix``_fft0_rd_addr; \
    logic        prefix``_fft1_rd_en; \
    logic [7:0]  prefix``_fft1_rd_addr; \
    logic        prefix``_table_en; \
    logic        prefix``_table_we; \
    logic [3:0]  prefix``_table_mask; \
    logic [7:0]  prefix``_table_addr; \
    logic [31:0] prefix``_table_wdata; \
    logic        prefix``_avg_rd_en; \
    logic [7:0]  prefix``_avg_rd_addr;

  `ROTATOR_OUTPUTS(gold)
  `ROTATOR_OUTPUTS(mutant)

  dcc_rotator        gold   (`ROTATOR_PORTS(gold));
  dcc_rotator_mutant mutant (`ROTATOR_PORTS(mutant));

  // --------------------------------------------------------------------------
  // Reset and replayed inputs
  // --------------------------------------------------------------------------

  // Both copies power up with every register at zero, as the trace that is
  // replayed here did, and the first cycle holds the reset.
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
  end

  // The trace pins the inputs step by step.
  logic [7:0] replay_step = 8'd0;

  always_ff @(posedge clk) begin
    if (replay_step != 8'hff) begin
      replay_step <= replay_step + 8'd1;
    end
  end

  `include "replay.svh"

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    if (!initial_cycle) begin
      assert (gold_done == mutant_done);
      assert (gold_busy == mutant_busy);
      assert (gold_phase_error == mutant_phase_error);
      assert (gold_exponent == mutant_exponent);
      assert (gold_saturated == mutant_saturated);
      assert (gold_angle_low_valid == mutant_angle_low_valid);
      assert (gold_angle_high_valid == mutant_angle_high_valid);
      assert (gold_angle == mutant_angle);
      assert (gold_band_width == mutant_band_width);
      assert (gold_bin_valid == mutant_bin_valid);
      assert (gold_bin_index == mutant_bin_index);
      assert (gold_bin_re == mutant_bin_re);
      assert (gold_bin_im == mutant_bin_im);
      assert (gold_inverse_max == mutant_inverse_max);
      assert (gold_fft0_en == mutant_fft0_en);
      assert (gold_fft0_we == mutant_fft0_we);
      assert (gold_fft0_mask == mutant_fft0_mask);
      assert (gold_fft0_addr == mutant_fft0_addr);
      assert (gold_fft0_wdata == mutant_fft0_wdata);
      assert (gold_fft1_en == mutant_fft1_en);
      assert (gold_fft1_we == mutant_fft1_we);
      assert (gold_fft1_mask == mutant_fft1_mask);
      assert (gold_fft1_addr == mutant_fft1_addr);
      assert (gold_fft1_wdata == mutant_fft1_wdata);
      assert (gold_fft0_rd_en == mutant_fft0_rd_en);
      assert (gold_fft0_rd_addr == mutant_fft0_rd_addr);
      assert (gold_fft1_rd_en == mutant_fft1_rd_en);
      assert (gold_fft1_rd_addr == mutant_fft1_rd_addr);
      assert (gold_table_en == mutant_table_en);
      assert (gold_table_we == mutant_table_we);
      assert (gold_table_mask == mutant_table_mask);
      assert (gold_table_addr == mutant_table_addr);
      assert (gold_table_wdata == mutant_table_wdata);
      assert (gold_avg_rd_en == mutant_avg_rd_en);
      assert (gold_avg_rd_addr == mutant_avg_rd_addr);
    end
  end

endmodule
