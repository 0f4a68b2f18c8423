// ============================================================================
// dcc_correlator.sv    Lag scan, peak search and three-point fit
// ============================================================================

module dcc_correlator #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        start,
  input  logic  [8:0] span_word,
  output logic        done,
  output logic        busy,
  output logic [15:0] offset,
  output logic        lost_lock,

  output logic        capture_rd_en,
  output logic  [8:0] capture_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] capture_rd_data,

  output logic        template_rd_en,
  output logic  [7:0] template_rd_addr,
  input  logic [31:0] template_rd_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int LAGS        = 24;
  localparam int PASSES      = LAGS / LANES;
  localparam int PASS_CYCLES = 512 + LANES;
  localparam int STAGES      = LANES / 2;
  localparam int PASS_BITS   = $clog2(PASSES);

  // --------------------------------------------------------------------------
  // Pass sequencing
  // --------------------------------------------------------------------------

  logic                 streaming;
  logic           [9:0] pass_cycle;
  logic [PASS_BITS-1:0] pass_index;
  logic                 pass_end;
  logic                 last_pass;
  logic           [8:0] pass_word;
  logic           [8:0] sample_word;
  logic           [7:0] template_word;
  logic                 template_active;
  logic                 issue_sample;
  logic                 issue_template;

  assign pass_end       = pass_cycle == 10'(PASS_CYCLES - 1);
  assign last_pass      = pass_index == PASS_BITS'(PASSES - 1);
  assign issue_sample   = streaming & ~pass_cycle[0];
  assign issue_template = streaming & pass_cycle[0] & template_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming       <= 1'b0;
      pass_cycle      <= '0;
      pass_index      <= '0;
      pass_word       <= '0;
      sample_word     <= '0;
      template_word   <= '0;
      template_active <= 1'b0;
    end else if (start) begin
      streaming       <= 1'b1;
      pass_cycle      <= '0;
      pass_index      <= '0;
      pass_word       <= span_word;
      sample_word     <= span_word;
      template_word   <= '0;
      template_active <= 1'b0;
    end else if (streaming) begin
      if (pass_end) begin
        streaming   <= ~last_pass;
        pass_cycle  <= '0;
        pass_index  <= pass_index + 1'b1;
        pass_word   <= pass_word + 9'(LANES / 2);
        sample_word <= pass_word + 9'(LANES / 2);
      end else begin
        pass_cycle <= pass_cycle + 10'd1;
      end

      if (issue_sample) begin
        sample_word <= sample_word + 9'd1;
      end

      // The template runs LANES - 1 samples behind the sample stream.
      if (pass_cycle == 10'(LANES - 2)) begin
        template_active <= 1'b1;
      end else if (issue_template && template_word == 8'd255) begin
        template_active <= 1'b0;
      end

      if (issue_template) begin
        template_word <= template_word + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory requests
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_rd_en    <= 1'b0;
      capture_rd_addr  <= '0;
      template_rd_en   <= 1'b0;
      template_rd_addr <= '0;
    end else begin
      capture_rd_en    <= issue_sample;
      capture_rd_addr  <= issue_sample ? sample_word : '0;
      template_rd_en   <= issue_template;
      template_rd_addr <= issue_template ? template_word : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Read returns
  // --------------------------------------------------------------------------

  logic [2:0] sample_pending;
  logic [2:0] template_pending;
  logic [2:0] first_pending;
  logic [3:0] last_pending;
  logic       template_upper_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pending     <= '0;
      template_pending   <= '0;
      first_pending      <= '0;
      last_pending       <= '0;
      template_upper_due <= 1'b0;
    end else begin
      sample_pending     <= {sample_pending[1:0], capture_rd_en};
      template_pending   <= {template_pending[1:0], template_rd_en};
      first_pending      <= {first_pending[1:0], template_rd_en && template_rd_addr == 8'd0};
      last_pending       <= {last_pending[2:0], template_rd_en && template_rd_addr == 8'd255};
      template_upper_due <= template_pending[2];
    end
  end

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------

  logic signed [11:0] stream_sample;
  logic signed [11:0] sample_upper;

  // Each word holds two samples, so the upper one follows a cycle later.
  always_ff @(posedge clk) begin
    if (sample_pending[2]) begin
      stream_sample <= capture_rd_data[15:4];
      sample_upper  <= capture_rd_data[31:20];
    end else begin
      stream_sample <= sample_upper;
    end
  end

  // --------------------------------------------------------------------------
  // Template broadcast
  // --------------------------------------------------------------------------

  // One register stage per lane pair keeps each broadcast net short along
  // the channel. The sample chain carries a matching extra stage.
  logic signed [11:0] broadcast_value [STAGES];
  logic               broadcast_valid [STAGES];
  logic               broadcast_first [STAGES];
  logic               broadcast_last  [STAGES];
  logic signed [11:0] template_upper;

  always_ff @(posedge clk) begin
    if (template_pending[2]) begin
      broadcast_value[0] <= template_rd_data[11:0];
      template_upper     <= template_rd_data[27:16];
    end else begin
      broadcast_value[0] <= template_upper;
    end

    for (int stage = 1; stage < STAGES; stage++) begin
      broadcast_value[stage] <= broadcast_value[stage - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        broadcast_valid[stage] <= 1'b0;
        broadcast_first[stage] <= 1'b0;
        broadcast_last[stage]  <= 1'b0;
      end
    end else begin
      broadcast_valid[0] <= template_pending[2] | template_upper_due;
      broadcast_first[0] <= template_pending[2] & first_pending[2];
      broadcast_last[0]  <= template_upper_due & last_pending[3];

      for (int stage = 1; stage < STAGES; stage++) begin
        broadcast_valid[stage] <= broadcast_valid[stage - 1];
        broadcast_first[stage] <= broadcast_first[stage - 1];
        broadcast_last[stage]  <= broadcast_last[stage - 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic               lanes_running;
  logic   [LANES-1:0] lane_enable;
  logic   [LANES-1:0] lane_clk;
  logic signed [11:0] sample_feed  [LANES];
  logic signed [11:0] chain_sample [LANES];
  logic        [31:0] result_feed  [LANES];
  logic        [31:0] chain_result [LANES];
  logic               result_shift;

  // Lane clocks open one lane per cycle, following the sample stream. They
  // are also open while the core is in reset, as the units' clocks are, so
  // that the lane flags are cleared at an edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
    end else begin
      lane_enable <= {lane_enable[LANES-2:0], lanes_running};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (lane == 0) begin : g_head
      assign sample_feed[lane] = stream_sample;
      assign result_feed[lane] = '0;
    end else begin : g_next
      assign sample_feed[lane] = chain_sample[lane - 1];
      assign result_feed[lane] = chain_result[lane - 1];
    end

    dcc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_enable[lane] | ~rst_n),
      .test_enable (scan_mode),
      .gated_clk   (lane_clk[lane])
    );

    dcc_lane #(
      .SAMPLE_STAGES ((lane > 0 && lane % 2 == 0) ? 2 : 1)
    ) u_lane (
      .clk            (lane_clk[lane]),
      .rst_n          (rst_n),
      .sample_in      (sample_feed[lane]),
      .sample_out     (chain_sample[lane]),
      .template_in    (broadcast_value[lane / 2]),
      .template_valid (broadcast_valid[lane / 2]),
      .template_first (broadcast_first[lane / 2]),
      .template_last  (broadcast_last[lane / 2]),
      .result_shift   (result_shift),
      .result_in      (result_feed[lane]),
      .result_out     (chain_result[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Result collection
  // --------------------------------------------------------------------------

  // The last broadcast stage's final template value reaches the lane
  // results six cycles later (operand, two product stages, accumulate and
  // two resolve steps).
  logic        [4:0] resolve_delay;
  logic        [3:0] shift_count;
  logic        [4:0] collect_lag;
  logic              collected_valid;
  logic              collected_last;
  logic        [4:0] collected_lag;
  logic signed [31:0] collected_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_delay   <= '0;
      result_shift    <= 1'b0;
      shift_count     <= '0;
      collect_lag     <= '0;
      collected_valid <= 1'b0;
      collected_last  <= 1'b0;
      collected_lag   <= '0;
    end else begin
      resolve_delay <= {resolve_delay[3:0], broadcast_valid[STAGES-1] & broadcast_last[STAGES-1]};

      if (resolve_delay[4]) begin
        result_shift <= 1'b1;
        shift_count  <= '0;
      end else if (result_shift) begin
        result_shift <= shift_count != 4'(LANES - 1);
        shift_count  <= shift_count + 4'd1;
      end

      if (start) begin
        collect_lag <= '0;
      end else if (result_shift) begin
        collect_lag <= collect_lag + 5'd1;
      end

      collected_valid <= result_shift;
      collected_last  <= result_shift && collect_lag == 5'(LAGS - 1);
      collected_lag   <= collect_lag;
    end
  end

  always_ff @(posedge clk) begin
    collected_value <= chain_result[LANES-1];
  end

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------

  logic signed [31:0] previous_value;
  logic signed [31:0] peak_value;
  logic signed [31:0] peak_before;
  logic signed [31:0] peak_after;
  logic         [4:0] peak_lag;
  logic               after_pending;
  logic               new_peak;

  // Values arrive in rising lag order, so a strict compare keeps the lowest
  // lag among equal maxima.
  assign new_peak = collected_lag == 5'd0 || collected_value > peak_value;

  always_ff @(posedge clk) begin
    if (collected_valid) begin
      previous_value <= collected_value;

      if (new_peak) begin
        peak_value  <= collected_value;
        peak_before <= previous_value;
      end else if (after_pending) begin
        peak_after <= collected_value;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_lag      <= '0;
      after_pending <= 1'b0;
    end else if (collected_valid) begin
      if (new_peak) begin
        peak_lag      <= collected_lag;
        after_pending <= 1'b1;
      end else begin
        after_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Three-point fit
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    FIT_IDLE,
    FIT_DIFFERENCE,
    FIT_PREPARE,
    FIT_DIVIDE,
    FIT_FINISH
  } fit_state_t;

  fit_state_t         fit_state;
  logic               fit_edge;
  logic signed [32:0] numerator;
  logic signed [32:0] numerator_negated;
  logic signed [32:0] rise;
  logic signed [32:0] fall;
  logic        [33:0] denominator;
  logic        [34:0] remainder;
  logic        [34:0] trial;
  logic         [7:0] quotient;
  logic         [2:0] divide_step;
  logic               numerator_positive;
  logic               flat;
  logic signed  [8:0] fraction;
  logic signed  [7:0] lag_offset;
  logic        [15:0] measured;

  // The first step compares the magnitude itself, so a quotient of exactly
  // 128 (numerator magnitude equal to the denominator) still fits.
  assign trial = remainder - 35'(denominator);

  always_ff @(posedge clk) begin
    case (fit_state)
      FIT_DIFFERENCE: begin
        numerator         <= 33'(peak_before) - 33'(peak_after);
        numerator_negated <= 33'(peak_after) - 33'(peak_before);
        rise              <= 33'(peak_value) - 33'(peak_before);
        fall              <= 33'(peak_value) - 33'(peak_after);
      end

      FIT_PREPARE: begin
        denominator        <= 34'(rise) + 34'(fall);
        remainder          <= numerator[32] ? 35'(numerator_negated) : 35'(numerator);
        numerator_positive <= ~numerator[32] && numerator != '0;
      end

      FIT_DIVIDE: begin
        if (!trial[34]) begin
          remainder <= {trial[33:0], 1'b0};
          quotient  <= {quotient[6:0], 1'b1};
        end else begin
          remainder <= {remainder[33:0], 1'b0};
          quotient  <= {quotient[6:0], 1'b0};
        end
      end

      default: begin
      end
    endcase
  end

  assign flat       = fit_edge || denominator == '0;
  assign fraction   = flat ? 9'sd0 : numerator_positive ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
  assign lag_offset = $signed({3'b000, peak_lag}) - 8'sd12;
  assign measured   = {lag_offset, 8'd0} + 16'(fraction);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_state   <= FIT_IDLE;
      fit_edge    <= 1'b0;
      divide_step <= '0;
      offset      <= '0;
      lost_lock   <= 1'b0;
      done        <= 1'b0;
    end else begin
      done      <= 1'b0;
      lost_lock <= 1'b0;

      case (fit_state)
        FIT_IDLE: begin
          if (collected_last) begin
            fit_state <= FIT_DIFFERENCE;
          end
        end

        FIT_DIFFERENCE: begin
          fit_edge  <= peak_lag == 5'd0 || peak_lag == 5'(LAGS - 1);
          fit_state <= FIT_PREPARE;
        end

        FIT_PREPARE: begin
          divide_step <= '0;
          fit_state   <= FIT_DIVIDE;
        end

        FIT_DIVIDE: begin
          divide_step <= divide_step + 3'd1;
          if (divide_step == 3'd7) begin
            fit_state <= FIT_FINISH;
          end
        end

        FIT_FINISH: begin
          offset    <= measured;
          lost_lock <= fit_edge;
          done      <= 1'b1;
          fit_state <= FIT_IDLE;
        end

        default: begin
          fit_state <= FIT_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Busy and lane enables
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      lanes_running <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      if (start) begin
        lanes_running <= 1'b1;
      end else if (collected_last) begin
        lanes_running <= 1'b0;
      end
    end
  end

endmodule
