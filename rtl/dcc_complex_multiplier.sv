// ============================================================================
// dcc_complex_multiplier.sv    Two-stage complex multiplier
// ============================================================================

module dcc_complex_multiplier (
  input  logic               clk,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic               conjugate,
  output logic signed [34:0] product_re,
  output logic signed [34:0] product_im
);

  // --------------------------------------------------------------------------
  // Stage 1: real products
  // --------------------------------------------------------------------------

  logic signed [33:0] re_re;
  logic signed [33:0] im_im;
  logic signed [33:0] im_re;
  logic signed [33:0] re_im;
  logic               conjugate_1;

  always_ff @(posedge clk) begin
    re_re       <= 34'(a_re) * 34'(b_re);
    im_im       <= 34'(a_im) * 34'(b_im);
    im_re       <= 34'(a_im) * 34'(b_re);
    re_im       <= 34'(a_re) * 34'(b_im);
    conjugate_1 <= conjugate;
  end

  // --------------------------------------------------------------------------
  // Stage 2: sums
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (conjugate_1) begin
      product_re <= 35'(re_re) + 35'(im_im);
      product_im <= 35'(im_re) - 35'(re_im);
    end else begin
      product_re <= 35'(re_re) - 35'(im_im);
      product_im <= 35'(im_re) + 35'(re_im);
    end
  end

endmodule
