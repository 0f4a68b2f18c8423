// ============================================================================
// rotator_drivers.sv    Sequencer, rotator and correlator, for formal
// ============================================================================

// The three units are wired as in dcc.sv, with the rotator on its gated
// clock. Every other unit's output is a free input, and so is the rotator's
// first flag, which covers more behaviour than the block shows.
module rotator_drivers #(
  parameter bit CHECK_UPPER_HOLD = 1'b0,
  parameter bit CHECK_BAND_LOW   = 1'b0,
  parameter bit CHECK_BAND_READ  = 1'b0,
  parameter bit COVER_BAND_SHIFT = 1'b0,
  parameter bit SEQUENCE_KEYS    = 1'b0
) (
  input logic        clk,
  input logic        rst_n,

  input logic        enable,
  input logic [15:0] period,
  input logic [3:0]  average_shift,
  input logic [7:0]  band_low,
  input logic [7:0]  band_high,
  input logic [15:0] gain_tt,
  input logic [15:0] gain_rt,
  input logic [15:0] gain_pt,
  input logic [15:0] gain_pp,
  input logic [15:0] coupling,
  input logic        window_complete,
  input logic        skip,
  input logic        load_done,
  input logic        fft_done,
  input logic        fft_busy,
  input logic        tracker_done,
  input logic        tracker_busy,
  input logic [15:0] window_start,
  input logic        accumulate_done,
  input logic        template_done,
  input logic        average_busy,
  input logic        frame_in_flight,
  input logic        clear_recursion_cycles,

  input logic        rotator_first,
  input logic [4:0]  fft_exponent,
  input logic [15:0] fft_max,
  input logic [23:0] delay,
  input logic [23:0] phase_track,
  input logic [23:0] phase_predicted,
  input logic [4:0]  average_shift_pa,
  input logic [31:0] average_max,
  input logic [31:0] fft0_rd_data,
  input logic [31:0] fft1_rd_data,
  input logic [31:0] table_rdata,
  input logic [31:0] avg_re_rd_data,
  input logic [31:0] avg_im_rd_data,

  input logic [8:0]  span_word,
  input logic [31:0] capture_rd_data,
  input logic [31:0] template_rd_data
);

  localparam logic [1:0] COMMAND_ROTATE  = 2'd1;
  localparam logic [1:0] COMMAND_INVERSE = 2'd2;
  localparam logic [2:0] STATE_DIVIDE    = 3'd6;
  localparam logic [2:0] FIT_PREPARE     = 3'd2;

  logic [7:0]  burst_band_low;
  logic [7:0]  burst_band_high;
  logic        correlation_done;
  logic        rotator_start;
  logic [1:0]  rotator_command;
  logic        rotator_done;
  logic        rotator_busy;
  logic        rotator_clock_enable;
  logic        angle_low_valid;
  logic        angle_high_valid;
  logic [23:0] band_angle;
  logic [8:0]  band_width;
  logic [15:0] offset;
  logic        correlator_start;

  // --------------------------------------------------------------------------
  // Reset at power-up
  // --------------------------------------------------------------------------

  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  dcc_sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .enable                 (enable),
    .period                 (period),
    .average_shift          (average_shift),
    .band_low               (band_low),
    .band_high              (band_high),
    .gain_tt                (gain_tt),
    .gain_rt                (gain_rt),
    .gain_pt                (gain_pt),
    .gain_pp                (gain_pp),
    .coupling               (coupling),
    .burst_period           (),
    .burst_average_shift    (),
    .burst_band_low         (burst_band_low),
    .burst_band_high        (burst_band_high),
    .burst_gain_tt          (),
    .burst_gain_rt          (),
    .burst_gain_pt          (),
    .burst_gain_pp          (),
    .burst_coupling         (),
    .window_complete        (window_complete),
    .skip                   (skip),
    .load_done              (load_done),
    .correlation_done       (correlation_done),
    .fft_done               (fft_done),
    .fft_busy               (fft_busy),
    .rotator_done           (rotator_done),
    .rotator_busy           (rotator_busy),
    .tracker_done           (tracker_done),
    .tracker_busy           (tracker_busy),
    .window_start           (window_start),
    .accumulate_done        (accumulate_done),
    .template_done          (template_done),
    .average_busy           (average_busy),
    .frame_in_flight        (frame_in_flight),
    .arm                    (),
    .arm_start              (),
    .disarm                 (),
    .load_start             (),
    .span_released          (),
    .correlator_start       (correlator_start),
    .fft_start              (),
    .fft_inverse            (),
    .rotator_start          (rotator_start),
    .rotator_command        (rotator_command),
    .tracker_init           (),
    .tracker_update         (),
    .tracker_predict        (),
    .start_accumulate       (),
    .start_template         (),
    .spectrum_start         (),
    .first                  (),
    .parked                 (),
    .busy                   (),
    .clear_recursion_cycles (clear_recursion_cycles),
    .recursion_cycles_max   (),
    .fft_clock_enable       (),
    .rotator_clock_enable   (rotator_clock_enable),
    .tracker_clock_enable   (),
    .average_clock_enable   ()
  );

  // --------------------------------------------------------------------------
  // Rotator clock gate
  // --------------------------------------------------------------------------

  logic rotator_clk;

  dcc_clock_gate u_rotator_clock_gate (
    .clk         (clk),
    .enable      (rotator_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (rotator_clk)
  );

  // --------------------------------------------------------------------------
  // Rotator
  // --------------------------------------------------------------------------

  dcc_rotator u_rotator (
    .clk              (rotator_clk),
    .rst_n            (rst_n),
    .start            (rotator_start),
    .command          (rotator_command),
    .first            (rotator_first),
    .offset           (offset),
    .band_low         (burst_band_low),
    .band_high        (burst_band_high),
    .fft_exponent     (fft_exponent),
    .fft_max          (fft_max),
    .delay            (delay),
    .phase_track      (phase_track),
    .phase_predicted  (phase_predicted),
    .average_shift_pa (average_shift_pa),
    .average_max      (average_max),
    .done             (rotator_done),
    .busy             (rotator_busy),
    .phase_error      (),
    .exponent         (),
    .saturated        (),
    .angle_low_valid  (angle_low_valid),
    .angle_high_valid (angle_high_valid),
    .angle            (band_angle),
    .band_width       (band_width),
    .residual_done    (correlation_done),
    .bin_valid        (),
    .bin_index        (),
    .bin_re           (),
    .bin_im           (),
    .inverse_max      (),
    .fft0_en          (),
    .fft0_we          (),
    .fft0_mask        (),
    .fft0_addr        (),
    .fft0_wdata       (),
    .fft1_en          (),
    .fft1_we          (),
    .fft1_mask        (),
    .fft1_addr        (),
    .fft1_wdata       (),
    .fft0_rd_en       (),
    .fft0_rd_addr     (),
    .fft0_rd_data     (fft0_rd_data),
    .fft1_rd_en       (),
    .fft1_rd_addr     (),
    .fft1_rd_data     (fft1_rd_data),
    .table_en         (),
    .table_we         (),
    .table_mask       (),
    .table_addr       (),
    .table_wdata      (),
    .table_rdata      (table_rdata),
    .avg_rd_en        (),
    .avg_rd_addr      (),
    .avg_re_rd_data   (avg_re_rd_data),
    .avg_im_rd_data   (avg_im_rd_data)
  );

  // --------------------------------------------------------------------------
  // Correlator
  // --------------------------------------------------------------------------

  dcc_correlator #(.LANES(6)) u_correlator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (1'b0),
    .start            (correlator_start),
    .span_word        (span_word),
    .done             (correlation_done),
    .busy             (),
    .offset           (offset),
    .lost_lock        (),
    .angle_low_valid  (angle_low_valid),
    .angle_high_valid (angle_high_valid),
    .angle            (band_angle),
    .band_width       (band_width),
    .capture_rd_en    (),
    .capture_rd_addr  (),
    .capture_rd_data  (capture_rd_data),
    .template_rd_en   (),
    .template_rd_addr (),
    .template_rd_data (template_rd_data)
  );

  // --------------------------------------------------------------------------
  // Rotator's view, one entry per rotator clock edge
  // --------------------------------------------------------------------------

  logic       launch;
  logic       last_launch_rotate;
  logic [7:0] band_low_seen;

  assign launch = rotator_start && !rotator_busy;

  always_ff @(posedge rotator_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_launch_rotate <= 1'b0;
    end else if (launch) begin
      last_launch_rotate <= rotator_command == COMMAND_ROTATE;
    end
  end

  always_ff @(posedge rotator_clk) begin
    band_low_seen <= burst_band_low;
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    // inverse split only straight after a rotate pass
    if (CHECK_UPPER_HOLD && launch && rotator_command == COMMAND_INVERSE) begin
      assert (last_launch_rotate);
    end

    // band steady while the rotator is busy
    if (CHECK_BAND_LOW && rotator_busy) begin
      assert (burst_band_low == band_low_seen);
    end

    // band_width read only in the rotator's divide state
    if (CHECK_BAND_READ && u_correlator.fit_state == FIT_PREPARE && u_correlator.residual) begin
      assert (u_rotator.state == STATE_DIVIDE);
    end
  end

  // Keys that make the inverse split and band rules inductive, by recursion
  // step: idle (0), front (1), split (2), update (3), park (4), accumulate
  // (5), settle (6), inverse split (7), inverse transform (8), template (9).
  logic [3:0] recursion;

  assign recursion = u_sequencer.recursion;

  always_comb begin
    if (SEQUENCE_KEYS && rst_n && !initial_step) begin
      assert (rotator_busy == (u_rotator.state != 3'd0));
      assert (!rotator_done || u_rotator.state == 3'd7);
      assert (!rotator_start || !rotator_busy);
      if (recursion != 4'd2 && recursion != 4'd5 && recursion != 4'd7) begin
        assert (!rotator_busy && !rotator_start);
      end
      if (rotator_start) begin
        assert ((recursion == 4'd2 && rotator_command == 2'd0)
             || (recursion == 4'd5 && rotator_command == COMMAND_ROTATE)
             || (recursion == 4'd7 && rotator_command == COMMAND_INVERSE));
      end
      if ((recursion == 4'd5 && !rotator_start) || recursion == 4'd6) begin
        assert (last_launch_rotate);
      end
      if (recursion == 4'd7 && rotator_start) begin
        assert (last_launch_rotate);
      end
      if ((recursion == 4'd5 && u_sequencer.rotator_finished) || recursion == 4'd6) begin
        assert (!rotator_busy);
      end
      if (!clk) begin
        assert (u_rotator_clock_gate.u_cell.enable_latched == rotator_clock_enable);
      end
    end
  end

  // A launch with another band than at the rotator's last edge is where the
  // band_low survivor shows at band_width.
  always_comb begin
    if (COVER_BAND_SHIFT && rst_n) begin
      cover (launch && burst_band_low != band_low_seen);
    end
  end

endmodule
