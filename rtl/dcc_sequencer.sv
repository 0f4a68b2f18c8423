// ============================================================================
// dcc_sequencer.sv    Burst recursion schedule and window arming
// ============================================================================

module dcc_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic [15:0] period,
  input  logic [3:0]  average_shift,
  input  logic [7:0]  band_low,
  input  logic [7:0]  band_high,
  input  logic [15:0] gain_tt,
  input  logic [15:0] gain_rt,
  input  logic [15:0] gain_pt,
  input  logic [15:0] gain_pp,
  input  logic [15:0] coupling,

  output logic [15:0] burst_period,
  output logic [3:0]  burst_average_shift,
  output logic [7:0]  burst_band_low,
  output logic [7:0]  burst_band_high,
  output logic [15:0] burst_gain_tt,
  output logic [15:0] burst_gain_rt,
  output logic [15:0] burst_gain_pt,
  output logic [15:0] burst_gain_pp,
  output logic [15:0] burst_coupling,

  input  logic        window_complete,
  input  logic        skip,
  input  logic        load_done,
  input  logic        correlation_done,
  input  logic        fft_done,
  input  logic        fft_busy,
  input  logic        rotator_done,
  input  logic        rotator_busy,
  input  logic        tracker_done,
  input  logic        tracker_busy,
  input  logic [15:0] window_start,
  input  logic        accumulate_done,
  input  logic        template_done,
  input  logic        average_busy,
  input  logic        frame_in_flight,

  output logic        arm,
  output logic [15:0] arm_start,
  output logic        disarm,
  output logic        load_start,
  output logic        span_released,
  output logic        correlator_start,
  output logic        fft_start,
  output logic        fft_inverse,
  output logic        rotator_start,
  output logic [1:0]  rotator_command,
  output logic        tracker_init,
  output logic        tracker_update,
  output logic        tracker_predict,
  output logic        start_accumulate,
  output logic        start_template,
  output logic        spectrum_start,

  output logic        first,
  output logic        parked,
  output logic        busy,
  input  logic        clear_recursion_cycles,
  output logic [15:0] recursion_cycles_max,

  output logic        fft_clock_enable,
  output logic        rotator_clock_enable,
  output logic        tracker_clock_enable,
  output logic        average_clock_enable
);

  localparam logic [1:0] COMMAND_SPLIT         = 2'd0;
  localparam logic [1:0] COMMAND_ROTATE        = 2'd1;
  localparam logic [1:0] COMMAND_INVERSE_SPLIT = 2'd2;

  typedef enum logic [3:0] {
    RECURSION_IDLE,
    RECURSION_FRONT,
    RECURSION_SPLIT,
    RECURSION_UPDATE,
    RECURSION_PARK,
    RECURSION_ACCUMULATE,
    RECURSION_INVERSE_SPLIT,
    RECURSION_INVERSE_FFT,
    RECURSION_TEMPLATE
  } recursion_t;

  typedef enum logic [1:0] {
    WINDOW_OFF,
    WINDOW_PREDICT,
    WINDOW_ARMED,
    WINDOW_CAPTURED
  } window_t;

  recursion_t  recursion;
  window_t     window;
  logic        pending;
  logic        correlation_finished;
  logic        fft_finished;
  logic        rotator_finished;
  logic        accumulate_finished;
  logic        recursion_start;
  logic        recursion_end;
  logic        shut_down;
  logic        accumulate_begin;
  logic        enable_start;
  logic        predict_after_update;
  logic [15:0] cycle_count;

  // --------------------------------------------------------------------------
  // Start, end and disable
  // --------------------------------------------------------------------------

  assign recursion_start = recursion == RECURSION_IDLE && pending && enable;
  assign recursion_end   = recursion == RECURSION_TEMPLATE && template_done;

  // A parked recursion is abandoned here, before its accumulate write.
  assign shut_down = !enable && window != WINDOW_OFF
                  && (recursion == RECURSION_IDLE || recursion == RECURSION_PARK || recursion_end);

  assign predict_after_update = recursion == RECURSION_UPDATE && tracker_done;

  assign accumulate_begin = !frame_in_flight
                         && (predict_after_update || (recursion == RECURSION_PARK && enable));

  // an abandoned prediction may still be running
  assign enable_start = enable && window == WINDOW_OFF && recursion == RECURSION_IDLE
                     && !tracker_busy && !tracker_predict;

  // --------------------------------------------------------------------------
  // Window arming and tracker commands
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window          <= WINDOW_OFF;
      pending         <= 1'b0;
      first           <= 1'b0;
      arm             <= 1'b0;
      arm_start       <= 16'd0;
      disarm          <= 1'b0;
      tracker_init    <= 1'b0;
      tracker_predict <= 1'b0;
    end else begin
      arm             <= 1'b0;
      disarm          <= 1'b0;
      tracker_init    <= 1'b0;
      tracker_predict <= 1'b0;

      if (recursion_start) begin
        pending <= 1'b0;
      end
      if (recursion_end) begin
        first <= 1'b0;
      end

      if (shut_down) begin
        window  <= WINDOW_OFF;
        pending <= 1'b0;
        disarm  <= 1'b1;
      end else begin
        case (window)
          WINDOW_OFF: begin
            if (enable_start) begin
              tracker_init <= 1'b1;
              first        <= 1'b1;
              window       <= WINDOW_PREDICT;
            end
          end
          WINDOW_PREDICT: begin
            if (tracker_done) begin
              arm       <= 1'b1;
              arm_start <= window_start - 16'd12;
              window    <= WINDOW_ARMED;
            end
          end
          WINDOW_ARMED: begin
            if (window_complete) begin
              pending <= 1'b1;
              window  <= WINDOW_CAPTURED;
            end else if (skip) begin
              tracker_predict <= 1'b1;
              window          <= WINDOW_PREDICT;
            end
          end
          default: begin
            if (predict_after_update) begin
              tracker_predict <= 1'b1;
              window          <= WINDOW_PREDICT;
            end
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration taken at enable and at every recursion start
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_period        <= 16'd0;
      burst_average_shift <= 4'd0;
      burst_band_low      <= 8'd0;
      burst_band_high     <= 8'd0;
      burst_gain_tt       <= 16'd0;
      burst_gain_rt       <= 16'd0;
      burst_gain_pt       <= 16'd0;
      burst_gain_pp       <= 16'd0;
      burst_coupling      <= 16'd0;
    end else if (recursion_start || enable_start) begin
      burst_period        <= period;
      burst_average_shift <= average_shift;
      burst_band_low      <= band_low;
      burst_band_high     <= band_high;
      burst_gain_tt       <= gain_tt;
      burst_gain_rt       <= gain_rt;
      burst_gain_pt       <= gain_pt;
      burst_gain_pp       <= gain_pp;
      burst_coupling      <= coupling;
    end
  end

  // --------------------------------------------------------------------------
  // Recursion steps
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recursion            <= RECURSION_IDLE;
      correlation_finished <= 1'b0;
      fft_finished         <= 1'b0;
      rotator_finished     <= 1'b0;
      accumulate_finished  <= 1'b0;
      load_start           <= 1'b0;
      span_released        <= 1'b0;
      correlator_start     <= 1'b0;
      fft_start            <= 1'b0;
      fft_inverse          <= 1'b0;
      rotator_start        <= 1'b0;
      rotator_command      <= COMMAND_SPLIT;
      tracker_update       <= 1'b0;
      start_accumulate     <= 1'b0;
      start_template       <= 1'b0;
      spectrum_start       <= 1'b0;
    end else begin
      load_start       <= 1'b0;
      span_released    <= 1'b0;
      correlator_start <= 1'b0;
      fft_start        <= 1'b0;
      rotator_start    <= 1'b0;
      tracker_update   <= 1'b0;
      start_accumulate <= 1'b0;
      start_template   <= 1'b0;
      spectrum_start   <= 1'b0;

      if (accumulate_begin) begin
        rotator_start       <= 1'b1;
        rotator_command     <= COMMAND_ROTATE;
        start_accumulate    <= 1'b1;
        rotator_finished    <= 1'b0;
        accumulate_finished <= 1'b0;
        recursion           <= RECURSION_ACCUMULATE;
      end else if (shut_down) begin
        recursion <= RECURSION_IDLE;
      end else begin
        case (recursion)
          RECURSION_IDLE: begin
            if (recursion_start) begin
              load_start           <= 1'b1;
              correlator_start     <= !first;
              span_released        <= first;
              correlation_finished <= first;
              fft_finished         <= 1'b0;
              recursion            <= RECURSION_FRONT;
            end
          end

          // correlation beside window load and forward transform
          RECURSION_FRONT: begin
            if (load_done) begin
              fft_start   <= 1'b1;
              fft_inverse <= 1'b0;
            end
            if (correlation_done) begin
              correlation_finished <= 1'b1;
              span_released        <= 1'b1;
            end
            if (fft_done) begin
              fft_finished <= 1'b1;
            end
            if (correlation_finished && fft_finished) begin
              rotator_start   <= 1'b1;
              rotator_command <= COMMAND_SPLIT;
              recursion       <= RECURSION_SPLIT;
            end
          end

          RECURSION_SPLIT: begin
            if (rotator_done) begin
              tracker_update <= 1'b1;
              recursion      <= RECURSION_UPDATE;
            end
          end

          // a frame still in flight parks the recursion
          RECURSION_UPDATE: begin
            if (tracker_done) begin
              recursion <= RECURSION_PARK;
            end
          end

          RECURSION_ACCUMULATE: begin
            if (rotator_done) begin
              rotator_finished <= 1'b1;
            end
            if (accumulate_done) begin
              accumulate_finished <= 1'b1;
            end
            if (rotator_finished && accumulate_finished) begin
              spectrum_start  <= 1'b1;
              rotator_start   <= 1'b1;
              rotator_command <= COMMAND_INVERSE_SPLIT;
              recursion       <= RECURSION_INVERSE_SPLIT;
            end
          end

          RECURSION_INVERSE_SPLIT: begin
            if (rotator_done) begin
              fft_start   <= 1'b1;
              fft_inverse <= 1'b1;
              recursion   <= RECURSION_INVERSE_FFT;
            end
          end

          RECURSION_INVERSE_FFT: begin
            if (fft_done) begin
              start_template <= 1'b1;
              recursion      <= RECURSION_TEMPLATE;
            end
          end

          RECURSION_TEMPLATE: begin
            if (template_done) begin
              recursion <= RECURSION_IDLE;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  assign busy   = recursion != RECURSION_IDLE;
  assign parked = recursion == RECURSION_PARK;

  // --------------------------------------------------------------------------
  // Recursion length
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count          <= 16'd0;
      recursion_cycles_max <= 16'd0;
    end else begin
      if (recursion_start) begin
        cycle_count <= 16'd0;
      end else if (cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end

      if (recursion_end && (clear_recursion_cycles || cycle_count > recursion_cycles_max)) begin
        recursion_cycles_max <= cycle_count;
      end else if (clear_recursion_cycles) begin
        recursion_cycles_max <= 16'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock-gate enables
  // --------------------------------------------------------------------------

  // Every gate is open while the core is in reset, so that the units' flops
  // see clock edges with their reset asserted. A simulation that starts from
  // random states clears a flop only at an edge, and the reset can be low
  // from time zero without one.
  assign fft_clock_enable     = fft_start || fft_busy || !rst_n;
  assign rotator_clock_enable = rotator_start || rotator_busy || !rst_n;
  assign tracker_clock_enable = tracker_init || tracker_update || tracker_predict || tracker_busy || !rst_n;
  assign average_clock_enable = start_accumulate || start_template || average_busy || !rst_n;

endmodule
