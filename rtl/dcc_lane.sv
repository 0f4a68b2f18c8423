// ============================================================================
// dcc_lane.sv    One correlator lag, multiply and accumulate
// ============================================================================

module dcc_lane #(
  parameter int SAMPLE_STAGES = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic signed [11:0] sample_in,
  output logic signed [11:0] sample_out,

  input  logic signed [11:0] template_in,
  input  logic               template_valid,
  input  logic               template_first,
  input  logic               template_last,

  input  logic               result_shift,
  input  logic        [31:0] result_in,
  output logic        [31:0] result_out
);

  // --------------------------------------------------------------------------
  // Sample chain
  // --------------------------------------------------------------------------

  logic signed [11:0] sample_hold;

  // A second stage sits where the template broadcast gains a register, so
  // that every lane still sees its sample aligned with the template.
  if (SAMPLE_STAGES == 2) begin : g_double
    logic signed [11:0] sample_early;

    always_ff @(posedge clk) begin
      sample_early <= sample_in;
      sample_hold  <= sample_early;
    end
  end else begin : g_single
    always_ff @(posedge clk) begin
      sample_hold <= sample_in;
    end
  end

  assign sample_out = sample_hold;

  // --------------------------------------------------------------------------
  // Operands and flags
  // --------------------------------------------------------------------------

  logic signed [11:0] template_hold;
  logic         [2:0] valid_pipe;
  logic         [2:0] first_pipe;
  logic         [2:0] last_pipe;
  logic               resolve_low;
  logic               resolve_high;

  always_ff @(posedge clk) begin
    template_hold <= template_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe   <= '0;
      first_pipe   <= '0;
      last_pipe    <= '0;
      resolve_low  <= 1'b0;
      resolve_high <= 1'b0;
    end else begin
      valid_pipe   <= {valid_pipe[1:0], template_valid};
      first_pipe   <= {first_pipe[1:0], template_valid & template_first};
      last_pipe    <= {last_pipe[1:0], template_valid & template_last};
      resolve_low  <= last_pipe[2];
      resolve_high <= resolve_low;
    end
  end

  // --------------------------------------------------------------------------
  // Product, two stages
  // --------------------------------------------------------------------------

  logic signed [16:0] partial_low;
  logic signed [16:0] partial_middle;
  logic signed [15:0] partial_high;
  logic signed [23:0] product;

  // The template operand is cut into nibbles, so the first stage holds three
  // narrow products and the second adds them.
  always_ff @(posedge clk) begin
    partial_low    <= sample_hold * $signed({1'b0, template_hold[3:0]});
    partial_middle <= sample_hold * $signed({1'b0, template_hold[7:4]});
    partial_high   <= sample_hold * $signed(template_hold[11:8]);
  end

  always_ff @(posedge clk) begin
    product <= 24'(partial_low) + (24'(partial_middle) <<< 4) + (24'(partial_high) <<< 8);
  end

  // --------------------------------------------------------------------------
  // Carry-save accumulator
  // --------------------------------------------------------------------------

  // The carry word is held without its bit 0, which is always zero.
  logic [31:0] addend;
  logic [31:0] acc_sum;
  logic [31:1] acc_carry;
  logic [31:0] carry_word;
  logic [30:0] majority;

  assign addend     = 32'(product);
  assign carry_word = {acc_carry, 1'b0};
  assign majority   = (acc_sum[30:0] & carry_word[30:0])
                    | (acc_sum[30:0] & addend[30:0])
                    | (carry_word[30:0] & addend[30:0]);

  always_ff @(posedge clk) begin
    if (first_pipe[2]) begin
      acc_sum   <= addend;
      acc_carry <= '0;
    end else if (valid_pipe[2]) begin
      acc_sum   <= acc_sum ^ carry_word ^ addend;
      acc_carry <= majority;
    end
  end

  // --------------------------------------------------------------------------
  // Resolve and result chain
  // --------------------------------------------------------------------------

  logic result_carry;

  // The sum is resolved in two halves over two cycles. The accumulator stays
  // still for LANES cycles after a pass, so both halves see the same words.
  always_ff @(posedge clk) begin
    if (resolve_low) begin
      {result_carry, result_out[15:0]} <= {1'b0, acc_sum[15:0]} + {1'b0, carry_word[15:0]};
    end else if (result_shift) begin
      result_out[15:0] <= result_in[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_high) begin
      result_out[31:16] <= acc_sum[31:16] + carry_word[31:16] + 16'(result_carry);
    end else if (result_shift) begin
      result_out[31:16] <= result_in[31:16];
    end
  end

endmodule
