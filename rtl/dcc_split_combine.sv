// ============================================================================
// dcc_split_combine.sv    Split output sum, block shift and saturation
// ============================================================================

module dcc_split_combine (
  input  logic signed [17:0] sum_re,
  input  logic signed [17:0] sum_im,
  input  logic signed [19:0] scaled_re,
  input  logic signed [19:0] scaled_im,
  input  logic               inverse,
  input  logic [1:0]         shift,
  output logic [15:0]        result_re,
  output logic [15:0]        result_im,
  output logic               clipped
);

  // --------------------------------------------------------------------------
  // Forward: sum - j product, inverse: sum + j product
  // --------------------------------------------------------------------------

  logic signed [20:0] total_re;
  logic signed [20:0] total_im;

  always_comb begin
    if (inverse) begin
      total_re = 21'(sum_re) - 21'(scaled_im);
      total_im = 21'(sum_im) + 21'(scaled_re);
    end else begin
      total_re = 21'(sum_re) + 21'(scaled_im);
      total_im = 21'(sum_im) - 21'(scaled_re);
    end
  end

  // --------------------------------------------------------------------------
  // Block shift and saturation
  // --------------------------------------------------------------------------

  logic signed [20:0] shifted_re;
  logic signed [20:0] shifted_im;
  logic               clipped_re;
  logic               clipped_im;

  assign shifted_re = total_re >>> shift;
  assign shifted_im = total_im >>> shift;

  always_comb begin
    clipped_re = shifted_re > 21'sd32767 || shifted_re < -21'sd32768;
    clipped_im = shifted_im > 21'sd32767 || shifted_im < -21'sd32768;
    if (!clipped_re) begin
      result_re = shifted_re[15:0];
    end else if (shifted_re[20]) begin
      result_re = 16'h8000;
    end else begin
      result_re = 16'h7fff;
    end
    if (!clipped_im) begin
      result_im = shifted_im[15:0];
    end else if (shifted_im[20]) begin
      result_im = 16'h8000;
    end else begin
      result_im = 16'h7fff;
    end
  end

  assign clipped = clipped_re | clipped_im;

endmodule
