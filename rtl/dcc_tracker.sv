// ============================================================================
// dcc_tracker.sv    Timing, phase and drift Kalman tracker
// ============================================================================

module dcc_tracker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init,
  input  logic [15:0] window_start0,
  input  logic        update,
  input  logic [15:0] offset,
  input  logic [23:0] phase_error,
  input  logic        first,
  input  logic        predict,

  input  logic [15:0] period,
  input  logic [15:0] gain_tt,
  input  logic [15:0] gain_rt,
  input  logic [15:0] gain_pt,
  input  logic [15:0] gain_pp,
  input  logic [15:0] coupling,

  output logic        done,
  output logic        busy,
  output logic [23:0] est_timing,
  output logic [23:0] est_phase,
  output logic [23:0] est_drift,
  output logic        est_valid,
  output logic [15:0] window_start,
  output logic [23:0] delay,
  output logic [23:0] phase_track
);

  // --------------------------------------------------------------------------
  // Program steps
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_INIT_TAU,
    STEP_ERROR_SUM,
    STEP_TIMING_ERROR,
    STEP_PHASE_ERROR,
    STEP_ISSUE_RT,
    STEP_ISSUE_PT,
    STEP_TAU_UPDATE,
    STEP_RHO_UPDATE,
    STEP_PHI_COUPLE,
    STEP_PHI_UPDATE,
    STEP_PUBLISH,
    STEP_TAU_PERIOD,
    STEP_TAU_DRIFT,
    STEP_WINDOW,
    STEP_PHI_PREDICT
  } step_t;

  typedef enum logic [2:0] {
    X_ACCUMULATOR,
    X_REFERENCE,
    X_TAU,
    X_RHO,
    X_PHI,
    X_PHASE
  } x_select_t;

  typedef enum logic [2:0] {
    Y_ZERO,
    Y_PRODUCT,
    Y_OFFSET,
    Y_TAU,
    Y_PHI,
    Y_REFERENCE,
    Y_PERIOD,
    Y_DRIFT
  } y_select_t;

  typedef enum logic [1:0] {
    SHIFT_7,
    SHIFT_8,
    SHIFT_15
  } shift_select_t;

  typedef enum logic [2:0] {
    A_GAIN_TT,
    A_GAIN_RT,
    A_GAIN_PT,
    A_GAIN_PP,
    A_COUPLING
  } a_select_t;

  typedef enum logic [1:0] {
    B_TIMING_ERROR,
    B_PHASE_ERROR,
    B_RHO
  } b_select_t;

  step_t         step;
  step_t         step_next;
  x_select_t     x_select;
  y_select_t     y_select;
  shift_select_t shift_select;
  a_select_t     a_select;
  b_select_t     b_select;
  logic          subtract;
  logic          issue;
  logic          write_tau;
  logic          write_rho;
  logic          write_phi;
  logic          write_timing_error;
  logic          write_phase_error;
  logic          finish;

  // --------------------------------------------------------------------------
  // State and working registers
  // --------------------------------------------------------------------------

  logic [23:0] tau;
  logic [23:0] rho;
  logic [23:0] phi;
  logic [23:0] accumulator;
  logic [23:0] timing_error;
  logic [23:0] phase_difference;

  logic [23:0] reference;
  logic [23:0] x_operand;
  logic [23:0] y_operand;
  logic [23:0] sum;

  logic [15:0] multiplier_a;
  logic [23:0] multiplier_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] low_product;
  logic [23:0] high_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] partial_low;
  logic [24:0] partial_middle;
  logic [22:0] partial_high;
  logic [31:0] product;
  logic [23:0] product_shifted;

  // --------------------------------------------------------------------------
  // Step decode
  // --------------------------------------------------------------------------

  always_comb begin
    step_next          = step;
    x_select           = X_ACCUMULATOR;
    y_select           = Y_ZERO;
    shift_select       = SHIFT_15;
    a_select           = A_GAIN_TT;
    b_select           = B_TIMING_ERROR;
    subtract           = 1'b0;
    issue              = 1'b0;
    write_tau          = 1'b0;
    write_rho          = 1'b0;
    write_phi          = 1'b0;
    write_timing_error = 1'b0;
    write_phase_error  = 1'b0;
    finish             = 1'b0;

    case (step)
      STEP_IDLE: begin
        if (init) begin
          step_next = STEP_INIT_TAU;
        end else if (update) begin
          step_next = STEP_ERROR_SUM;
        end else if (predict) begin
          step_next = STEP_TAU_PERIOD;
        end
      end

      // init
      STEP_INIT_TAU: begin
        x_select  = X_REFERENCE;
        write_tau = 1'b1;
        finish    = 1'b1;
        step_next = STEP_IDLE;
      end

      // update: measurement errors
      STEP_ERROR_SUM: begin
        x_select  = X_REFERENCE;
        y_select  = Y_OFFSET;
        step_next = STEP_TIMING_ERROR;
      end
      STEP_TIMING_ERROR: begin
        y_select           = Y_TAU;
        subtract           = 1'b1;
        write_timing_error = 1'b1;
        step_next          = STEP_PHASE_ERROR;
      end
      STEP_PHASE_ERROR: begin
        x_select          = X_PHASE;
        y_select          = Y_PHI;
        subtract          = 1'b1;
        write_phase_error = 1'b1;
        issue             = 1'b1;
        a_select          = A_GAIN_TT;
        b_select          = B_TIMING_ERROR;
        step_next         = STEP_ISSUE_RT;
      end

      // update: gain products, three cycles from issue to use
      STEP_ISSUE_RT: begin
        issue     = 1'b1;
        a_select  = A_GAIN_RT;
        b_select  = B_TIMING_ERROR;
        step_next = STEP_ISSUE_PT;
      end
      STEP_ISSUE_PT: begin
        issue     = 1'b1;
        a_select  = A_GAIN_PT;
        b_select  = B_TIMING_ERROR;
        step_next = STEP_TAU_UPDATE;
      end
      STEP_TAU_UPDATE: begin
        issue        = 1'b1;
        a_select     = A_GAIN_PP;
        b_select     = B_PHASE_ERROR;
        x_select     = X_TAU;
        y_select     = Y_PRODUCT;
        shift_select = SHIFT_15;
        write_tau    = 1'b1;
        step_next    = STEP_RHO_UPDATE;
      end
      STEP_RHO_UPDATE: begin
        x_select     = X_RHO;
        y_select     = Y_PRODUCT;
        shift_select = SHIFT_7;
        write_rho    = 1'b1;
        step_next    = STEP_PHI_COUPLE;
      end
      STEP_PHI_COUPLE: begin
        x_select     = X_PHI;
        y_select     = Y_PRODUCT;
        shift_select = SHIFT_7;
        step_next    = STEP_PHI_UPDATE;
      end
      STEP_PHI_UPDATE: begin
        y_select     = Y_PRODUCT;
        shift_select = SHIFT_15;
        write_phi    = 1'b1;
        step_next    = STEP_PUBLISH;
      end
      STEP_PUBLISH: begin
        x_select  = X_TAU;
        y_select  = Y_REFERENCE;
        subtract  = 1'b1;
        finish    = 1'b1;
        step_next = STEP_IDLE;
      end

      // predict
      STEP_TAU_PERIOD: begin
        issue     = 1'b1;
        a_select  = A_COUPLING;
        b_select  = B_RHO;
        x_select  = X_TAU;
        y_select  = Y_PERIOD;
        step_next = STEP_TAU_DRIFT;
      end
      STEP_TAU_DRIFT: begin
        y_select  = Y_DRIFT;
        write_tau = 1'b1;
        step_next = STEP_WINDOW;
      end
      STEP_WINDOW: begin
        step_next = STEP_PHI_PREDICT;
      end
      STEP_PHI_PREDICT: begin
        x_select     = X_PHI;
        y_select     = Y_PRODUCT;
        shift_select = SHIFT_8;
        write_phi    = 1'b1;
        finish       = 1'b1;
        step_next    = STEP_IDLE;
      end

      default: begin
        step_next = STEP_IDLE;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Operand selection and adder
  // --------------------------------------------------------------------------

  assign reference = {window_start[15:8] + 8'd1, window_start[7:0], 8'h00};

  always_comb begin
    case (x_select)
      X_REFERENCE: x_operand = reference;
      X_TAU:       x_operand = tau;
      X_RHO:       x_operand = rho;
      X_PHI:       x_operand = phi;
      X_PHASE:     x_operand = phase_error;
      default:     x_operand = accumulator;
    endcase
  end

  always_comb begin
    case (shift_select)
      SHIFT_7: product_shifted = product[23:0];
      SHIFT_8: product_shifted = product[24:1];
      default: product_shifted = product[31:8];
    endcase
  end

  always_comb begin
    case (y_select)
      Y_PRODUCT:   y_operand = product_shifted;
      Y_OFFSET:    y_operand = {{8{offset[15]}}, offset};
      Y_TAU:       y_operand = tau;
      Y_PHI:       y_operand = phi;
      Y_REFERENCE: y_operand = reference;
      Y_PERIOD:    y_operand = {period, 8'h00};
      Y_DRIFT:     y_operand = {{8{rho[23]}}, rho[23:8]};
      default:     y_operand = 24'd0;
    endcase
  end

  assign sum = x_operand + (subtract ? ~y_operand : y_operand) + {23'd0, subtract};

  // --------------------------------------------------------------------------
  // Multiplier, 16 x 24 signed over two register stages
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier_a <= 16'd0;
      multiplier_b <= 24'd0;
    end else if (issue) begin
      case (a_select)
        A_GAIN_RT:  multiplier_a <= gain_rt;
        A_GAIN_PT:  multiplier_a <= gain_pt;
        A_GAIN_PP:  multiplier_a <= gain_pp;
        A_COUPLING: multiplier_a <= coupling;
        default:    multiplier_a <= gain_tt;
      endcase
      case (b_select)
        B_PHASE_ERROR: multiplier_b <= phase_difference;
        B_RHO:         multiplier_b <= rho;
        default:       multiplier_b <= timing_error;
      endcase
    end
  end

  // The two low bytes of b are unsigned, so each gets a zero sign bit. No
  // shift is below 7, so product bits 6:0 are dropped and bit 39 is never used.
  assign low_product  = $signed(multiplier_a) * $signed({1'b0, multiplier_b[7:0]});
  assign high_product = $signed(multiplier_a) * $signed(multiplier_b[23:16]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low    <= 18'd0;
      partial_middle <= 25'd0;
      partial_high   <= 23'd0;
      product        <= 32'd0;
    end else begin
      partial_low    <= low_product[24:7];
      partial_middle <= $signed(multiplier_a) * $signed({1'b0, multiplier_b[15:8]});
      partial_high   <= high_product[22:0];
      product        <= {{14{partial_low[17]}}, partial_low}
                      + {{6{partial_middle[24]}}, partial_middle, 1'b0}
                      + {partial_high, 9'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Step sequence and state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      step <= step_next;
      done <= finish;
      if (step == STEP_IDLE && (init || update || predict)) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tau              <= 24'd0;
      rho              <= 24'd0;
      phi              <= 24'd0;
      accumulator      <= 24'd0;
      timing_error     <= 24'd0;
      phase_difference <= 24'd0;
      window_start     <= 16'd0;
    end else begin
      accumulator <= sum;

      if (step == STEP_IDLE && init) begin
        rho          <= 24'd0;
        phi          <= 24'd0;
        window_start <= window_start0 & 16'hfffe;
      end

      if (write_tau) begin
        tau <= sum;
      end
      if (write_rho) begin
        rho <= sum;
      end
      if (write_phi) begin
        phi <= sum;
      end

      // the first burst after enable has no measurement
      if (write_timing_error) begin
        timing_error <= first ? 24'd0 : sum;
      end
      if (write_phase_error) begin
        phase_difference <= first ? 24'd0 : sum;
      end

      // next window start from the predicted position
      if (step == STEP_WINDOW) begin
        window_start <= {tau[23:16] - 8'd1, tau[15:9], 1'b0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Published estimates
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_timing  <= 24'd0;
      est_phase   <= 24'd0;
      est_drift   <= 24'd0;
      est_valid   <= 1'b0;
      delay       <= 24'd0;
      phase_track <= 24'd0;
    end else begin
      est_valid <= 1'b0;
      if (step == STEP_PUBLISH) begin
        est_timing  <= tau;
        est_phase   <= phi;
        est_drift   <= rho;
        est_valid   <= 1'b1;
        delay       <= sum;
        phase_track <= phi;
      end
    end
  end

endmodule
