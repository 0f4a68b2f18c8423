// ============================================================================
// dcc_cordic.sv    Iterative vectoring CORDIC, phase in turns24
// ============================================================================

module dcc_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [47:0] vector_re,
  input  logic [47:0] vector_im,
  output logic        done,
  output logic [23:0] phase
);

  // --------------------------------------------------------------------------
  // Arctangent table
  // --------------------------------------------------------------------------

  // round(2^24 atan(2^-i) / 2 pi), half away from zero
  function automatic logic [21:0] arctangent(input logic [4:0] step);
    case (step)
      5'd0:    return 22'd2097152;
      5'd1:    return 22'd1238021;
      5'd2:    return 22'd654136;
      5'd3:    return 22'd332050;
      5'd4:    return 22'd166669;
      5'd5:    return 22'd83416;
      5'd6:    return 22'd41718;
      5'd7:    return 22'd20860;
      5'd8:    return 22'd10430;
      5'd9:    return 22'd5215;
      5'd10:   return 22'd2608;
      5'd11:   return 22'd1304;
      5'd12:   return 22'd652;
      5'd13:   return 22'd326;
      5'd14:   return 22'd163;
      5'd15:   return 22'd81;
      5'd16:   return 22'd41;
      5'd17:   return 22'd20;
      5'd18:   return 22'd10;
      5'd19:   return 22'd5;
      5'd20:   return 22'd3;
      5'd21:   return 22'd1;
      5'd22:   return 22'd1;
      default: return 22'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_LENGTH,
    STEP_NORMALIZE,
    STEP_TURN,
    STEP_ITERATE
  } step_t;

  step_t      step;
  logic [4:0] iteration;
  logic       last_iteration;

  assign last_iteration = iteration == 5'd23;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= STEP_IDLE;
      iteration <= 5'd0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (start) begin
            step <= STEP_LENGTH;
          end
        end
        STEP_LENGTH: begin
          step <= STEP_NORMALIZE;
        end
        STEP_NORMALIZE: begin
          step <= STEP_TURN;
        end
        STEP_TURN: begin
          step      <= STEP_ITERATE;
          iteration <= 5'd0;
        end
        default: begin
          iteration <= iteration + 5'd1;
          if (last_iteration) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Magnitude and bit length
  // --------------------------------------------------------------------------

  // The OR of both magnitudes has the bit length of the larger one.
  logic [47:0] magnitude_re;
  logic [47:0] magnitude_im;
  logic [47:0] magnitude;
  logic [5:0]  length_next;
  logic [5:0]  length;

  assign magnitude_re = vector_re[47] ? -vector_re : vector_re;
  assign magnitude_im = vector_im[47] ? -vector_im : vector_im;

  always_comb begin
    length_next = 6'd0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (magnitude[bit_index]) begin
        length_next = 6'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      magnitude <= magnitude_re | magnitude_im;
    end
    if (step == STEP_LENGTH) begin
      length <= length_next;
    end
  end

  // --------------------------------------------------------------------------
  // Normalize to a 23-bit magnitude
  // --------------------------------------------------------------------------

  // One right shift of the vector scaled by 2^23 covers both directions: it
  // is exact where the magnitude is short and floors where it is long.
  logic signed [70:0] scaled_re;
  logic signed [70:0] scaled_im;
  logic signed [24:0] normal_re;
  logic signed [24:0] normal_im;

  assign scaled_re = {vector_re, 23'd0};
  assign scaled_im = {vector_im, 23'd0};

  always_ff @(posedge clk) begin
    if (step == STEP_NORMALIZE) begin
      normal_re <= 25'(scaled_re >>> length);
      normal_im <= 25'(scaled_im >>> length);
    end
  end

  // --------------------------------------------------------------------------
  // Rotations
  // --------------------------------------------------------------------------

  // A vector in the left half plane is turned by half a turn first, which
  // keeps every angle inside the range that the iterations converge over.
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic        [23:0] z;
  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;
  logic        [23:0] angle_step;
  logic        [23:0] z_next;

  assign x_shifted  = x >>> iteration;
  assign y_shifted  = y >>> iteration;
  assign angle_step = 24'(arctangent(iteration));
  assign z_next     = y[25] ? z - angle_step : z + angle_step;

  always_ff @(posedge clk) begin
    if (step == STEP_TURN) begin
      if (normal_re[24]) begin
        x <= -26'(normal_re);
        y <= -26'(normal_im);
        z <= 24'h800000;
      end else begin
        x <= 26'(normal_re);
        y <= 26'(normal_im);
        z <= 24'd0;
      end
    end else if (step == STEP_ITERATE) begin
      if (y[25]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
      end
      z <= z_next;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  // done and phase are valid in the cycle of the last iteration, so that the
  // caller registers the result without a cycle of its own.
  assign done  = step == STEP_ITERATE && last_iteration;
  assign phase = length == 6'd0 ? 24'd0 : z_next;

endmodule
