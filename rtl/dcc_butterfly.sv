// ============================================================================
// dcc_butterfly.sv    Pipelined radix-2 butterfly with scaling
// ============================================================================

module dcc_butterfly (
  input  logic        clk,
  input  logic        conjugate,
  input  logic [1:0]  shift,
  input  logic [15:0] a_re,
  input  logic [15:0] a_im,
  input  logic [15:0] b_re,
  input  logic [15:0] b_im,
  input  logic [15:0] w_re,
  input  logic [15:0] w_im,
  output logic [15:0] upper_re,
  output logic [15:0] upper_im,
  output logic [15:0] lower_re,
  output logic [15:0] lower_im,
  output logic        saturated
);

  // --------------------------------------------------------------------------
  // Stage 1: partial products
  // --------------------------------------------------------------------------

  // Each 16 x 16 product is split at the twiddle's byte boundary into a
  // signed high byte and an unsigned low byte. Stage 2 adds the halves, which
  // keeps a full multiplier out of any one cycle.
  logic signed [7:0]  w_re_high;
  logic signed [7:0]  w_im_high;
  logic signed [8:0]  w_re_low;
  logic signed [8:0]  w_im_low;

  assign w_re_high = w_re[15:8];
  assign w_im_high = w_im[15:8];
  assign w_re_low  = {1'b0, w_re[7:0]};
  assign w_im_low  = {1'b0, w_im[7:0]};

  logic signed [23:0] br_wr_high;
  logic signed [24:0] br_wr_low;
  logic signed [23:0] bi_wi_high;
  logic signed [24:0] bi_wi_low;
  logic signed [23:0] bi_wr_high;
  logic signed [24:0] bi_wr_low;
  logic signed [23:0] br_wi_high;
  logic signed [24:0] br_wi_low;
  logic        [15:0] a_re_1;
  logic        [15:0] a_im_1;
  logic        [1:0]  shift_1;
  logic               conjugate_1;

  always_ff @(posedge clk) begin
    br_wr_high  <= $signed(b_re) * w_re_high;
    br_wr_low   <= $signed(b_re) * w_re_low;
    bi_wi_high  <= $signed(b_im) * w_im_high;
    bi_wi_low   <= $signed(b_im) * w_im_low;
    bi_wr_high  <= $signed(b_im) * w_re_high;
    bi_wr_low   <= $signed(b_im) * w_re_low;
    br_wi_high  <= $signed(b_re) * w_im_high;
    br_wi_low   <= $signed(b_re) * w_im_low;
    a_re_1      <= a_re;
    a_im_1      <= a_im;
    shift_1     <= shift;
    conjugate_1 <= conjugate;
  end

  // --------------------------------------------------------------------------
  // Stage 2: complex product
  // --------------------------------------------------------------------------

  // The conjugate flips the sign of the two w_im terms. Each negated term is
  // inverted here and the two carries of +1 enter as one extra operand of 2.
  logic        negate_real;
  logic        negate_imag;
  logic [32:0] real_sum;
  logic [32:0] imag_sum;

  assign negate_real = ~conjugate_1;
  assign negate_imag = conjugate_1;

  assign real_sum = (33'(br_wr_high) << 8)
                  + 33'(br_wr_low)
                  + ((33'(bi_wi_high) << 8) ^ {33{negate_real}})
                  + (33'(bi_wi_low) ^ {33{negate_real}})
                  + {31'd0, negate_real, 1'b0};

  assign imag_sum = (33'(bi_wr_high) << 8)
                  + 33'(bi_wr_low)
                  + ((33'(br_wi_high) << 8) ^ {33{negate_imag}})
                  + (33'(br_wi_low) ^ {33{negate_imag}})
                  + {31'd0, negate_imag, 1'b0};

  logic [17:0] product_re;
  logic [17:0] product_im;
  logic [15:0] a_re_2;
  logic [15:0] a_im_2;
  logic [1:0]  shift_2;

  always_ff @(posedge clk) begin
    product_re <= 18'($signed(real_sum) >>> 15);
    product_im <= 18'($signed(imag_sum) >>> 15);
    a_re_2     <= a_re_1;
    a_im_2     <= a_im_1;
    shift_2    <= shift_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: sum, difference, shift and saturate
  // --------------------------------------------------------------------------

  logic signed [18:0] upper_re_sum;
  logic signed [18:0] upper_im_sum;
  logic signed [18:0] lower_re_sum;
  logic signed [18:0] lower_im_sum;

  assign upper_re_sum = 19'($signed(a_re_2)) + 19'($signed(product_re));
  assign upper_im_sum = 19'($signed(a_im_2)) + 19'($signed(product_im));
  assign lower_re_sum = 19'($signed(a_re_2)) - 19'($signed(product_re));
  assign lower_im_sum = 19'($signed(a_im_2)) - 19'($signed(product_im));

  logic signed [18:0] upper_re_scaled;
  logic signed [18:0] upper_im_scaled;
  logic signed [18:0] lower_re_scaled;
  logic signed [18:0] lower_im_scaled;

  assign upper_re_scaled = upper_re_sum >>> shift_2;
  assign upper_im_scaled = upper_im_sum >>> shift_2;
  assign lower_re_scaled = lower_re_sum >>> shift_2;
  assign lower_im_scaled = lower_im_sum >>> shift_2;

  logic [3:0] overflow;

  assign overflow[0] = upper_re_scaled[18:15] != {4{upper_re_scaled[18]}};
  assign overflow[1] = upper_im_scaled[18:15] != {4{upper_im_scaled[18]}};
  assign overflow[2] = lower_re_scaled[18:15] != {4{lower_re_scaled[18]}};
  assign overflow[3] = lower_im_scaled[18:15] != {4{lower_im_scaled[18]}};

  always_ff @(posedge clk) begin
    upper_re  <= overflow[0] ? {upper_re_scaled[18], {15{~upper_re_scaled[18]}}} : upper_re_scaled[15:0];
    upper_im  <= overflow[1] ? {upper_im_scaled[18], {15{~upper_im_scaled[18]}}} : upper_im_scaled[15:0];
    lower_re  <= overflow[2] ? {lower_re_scaled[18], {15{~lower_re_scaled[18]}}} : lower_re_scaled[15:0];
    lower_im  <= overflow[3] ? {lower_im_scaled[18], {15{~lower_im_scaled[18]}}} : lower_im_scaled[15:0];
    saturated <= |overflow;
  end

endmodule
