// ============================================================================
// complex_multiplier_tb.sv    Revision E multiplier against revision D's
// ============================================================================

module complex_multiplier_tb;

  logic               clk = 1'b0;
  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic               conjugate;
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
  // Operands
  // --------------------------------------------------------------------------

  localparam int A_EDGES = 7;
  localparam int B_EDGES = 10;
  localparam int RANDOM  = 50_000_000;

  logic signed [17:0] a_edge [A_EDGES] = '{-18'sd131072, -18'sd131071, -18'sd1, 18'sd0, 18'sd1,
                                          18'sd131070, 18'sd131071};
  logic signed [15:0] b_edge [B_EDGES] = '{-16'sd32768, -16'sd32767, -16'sd256, -16'sd255, -16'sd1,
                                          16'sd0, 16'sd1, 16'sd255, 16'sd256, 16'sd32767};

  int compared = 0;
  int applied  = 0;

  task automatic apply(input logic signed [17:0] are, input logic signed [17:0] aim,
                       input logic signed [15:0] bre, input logic signed [15:0] bim,
                       input logic conj);
    a_re      = are;
    a_im      = aim;
    b_re      = bre;
    b_im      = bim;
    conjugate = conj;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    applied++;

    // Both pipelines hold two stages, so outputs compare from the third edge.
    if (applied > 2) begin
      if (revised_re !== reference_re || revised_im !== reference_im) begin
        $fatal(1, "complex_multiplier_compare: FAIL (vector %0d gives (%0d, %0d) against (%0d, %0d))", applied - 2,
               revised_re, revised_im, reference_re, reference_im);
      end
      compared++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Every edge combination, then random operands
  // --------------------------------------------------------------------------

  initial begin
    for (int ar = 0; ar < A_EDGES; ar++) begin
      for (int ai = 0; ai < A_EDGES; ai++) begin
        for (int br = 0; br < B_EDGES; br++) begin
          for (int bi = 0; bi < B_EDGES; bi++) begin
            apply(a_edge[ar], a_edge[ai], b_edge[br], b_edge[bi], 1'b0);
            apply(a_edge[ar], a_edge[ai], b_edge[br], b_edge[bi], 1'b1);
          end
        end
      end
    end

    for (int index = 0; index < RANDOM; index++) begin
      apply(18'($urandom), 18'($urandom), 16'($urandom), 16'($urandom), 1'($urandom));
    end

    apply('0, '0, '0, '0, 1'b0);
    apply('0, '0, '0, '0, 1'b0);
    $display("complex_multiplier_compare: PASS (%0d vectors equal)", compared);
    $finish;
  end

endmodule
