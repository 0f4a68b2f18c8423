// ============================================================================
// complex_multiplier_miter.sv    Revision D against revision E multiplier
// ============================================================================

module complex_multiplier_miter (
  input  logic               clk,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic               conjugate
);

  logic signed [34:0] reference_re;
  logic signed [34:0] reference_im;
  logic signed [34:0] revised_re;
  logic signed [34:0] revised_im;

  revd_complex_multiplier u_reference (
    .clk        (clk),
    .a_re       (a_re),
    .a_im       (a_im),
    .b_re       (b_re),
    .b_im       (b_im),
    .conjugate  (conjugate),
    .product_re (reference_re),
    .product_im (reference_im)
  );

  dcc_complex_multiplier u_revised (
    .clk        (clk),
    .a_re       (a_re),
    .a_im       (a_im),
    .b_re       (b_re),
    .b_im       (b_im),
    .conjugate  (conjugate),
    .product_re (revised_re),
    .product_im (revised_im)
  );

  // --------------------------------------------------------------------------
  // Outputs from the third cycle on
  // --------------------------------------------------------------------------

  // Both pipelines start from any state. Two cycles later every register of
  // either one holds a value of the shared inputs, so the outputs must agree
  // from then on.
  logic [1:0] cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  always_comb begin
    if (cycles == 2'd2) begin
      assert (revised_re == reference_re);
      assert (revised_im == reference_im);
    end
  end

endmodule
