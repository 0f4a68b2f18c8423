// ============================================================================
// dcc_fft.sv    256-point FFT control and bank scheduling
// ============================================================================

module dcc_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        inverse,
  input  logic [15:0] input_max,
  output logic        done,
  output logic        busy,
  output logic [4:0]  exponent,
  output logic [15:0] output_max,
  output logic        saturated,

  output logic        fft0_en,
  output logic        fft0_we,
  output logic [3:0]  fft0_mask,
  output logic [7:0]  fft0_addr,
  output logic [31:0] fft0_wdata,
  output logic        fft0_rd_en,
  output logic [7:0]  fft0_rd_addr,
  input  logic [31:0] fft0_rd_data,

  output logic        fft1_en,
  output logic        fft1_we,
  output logic [3:0]  fft1_mask,
  output logic [7:0]  fft1_addr,
  output logic [31:0] fft1_wdata,
  output logic        fft1_rd_en,
  output logic [7:0]  fft1_rd_addr,
  input  logic [31:0] fft1_rd_data,

  output logic        table_rd_en,
  output logic [7:0]  table_rd_addr,
  input  logic [31:0] table_rd_data
);

  // --------------------------------------------------------------------------
  // Pipeline positions
  // --------------------------------------------------------------------------

  // A butterfly read requested in cycle r is in flight position k in cycle
  // r + k. Read data arrives at position 3, results leave the butterfly at
  // position 7 and are written at position 8.
  localparam int DATA_POSITION   = 3;
  localparam int RESULT_POSITION = 7;
  localparam int MAX_POSITION    = 9;

  // --------------------------------------------------------------------------
  // Butterfly pair of a stage
  // --------------------------------------------------------------------------

  function automatic logic [7:0] low_mask(input logic [2:0] stage_number);
    return (8'd1 << stage_number) - 8'd1;
  endfunction

  function automatic logic [7:0] upper_point(input logic [2:0] stage_number, input logic [6:0] index);
    return ({index, 1'b0} & (8'hFE << stage_number)) | ({1'b0, index} & low_mask(stage_number));
  endfunction

  function automatic logic [7:0] lower_point(input logic [2:0] stage_number, input logic [6:0] index);
    return upper_point(stage_number, index) | (8'd1 << stage_number);
  endfunction

  function automatic logic [6:0] twiddle_index(input logic [2:0] stage_number, input logic [6:0] index);
    return 7'(({1'b0, index} & low_mask(stage_number)) << (3'd7 - stage_number));
  endfunction

  function automatic logic [1:0] shift_of(input logic [15:0] magnitude);
    return magnitude >= 16'd16384 ? 2'd2 : magnitude >= 16'd8192 ? 2'd1 : 2'd0;
  endfunction

  // --------------------------------------------------------------------------
  // Transform state
  // --------------------------------------------------------------------------

  logic       frame;
  logic [2:0] stage;
  logic [6:0] issue_index;
  logic       issuing;
  logic       finishing;
  logic [1:0] stage_shift;

  logic [MAX_POSITION:0] flight_valid;
  logic [MAX_POSITION:0] flight_last;

  logic        accepted;
  logic        issue_last;
  logic        restart;
  logic        boundary;
  logic [15:0] butterfly_max;
  logic [15:0] running_max;
  logic [15:0] stage_max;

  assign accepted   = start && !busy;
  assign issue_last = issuing && issue_index == 7'd127;
  assign restart    = flight_last[RESULT_POSITION] && !finishing;
  assign boundary   = flight_last[MAX_POSITION];
  assign stage_max  = butterfly_max > running_max ? butterfly_max : running_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      frame       <= 1'b0;
      stage       <= 3'd0;
      issue_index <= 7'd0;
      issuing     <= 1'b0;
      finishing   <= 1'b0;
      stage_shift <= 2'd0;
      exponent    <= 5'd0;
      running_max <= 16'd0;
      output_max  <= 16'd0;
    end else begin
      done <= 1'b0;

      if (accepted) begin
        busy        <= 1'b1;
        frame       <= inverse;
        stage       <= 3'd0;
        issue_index <= 7'd0;
        issuing     <= 1'b1;
        finishing   <= 1'b0;
        stage_shift <= shift_of(input_max);
        exponent    <= {3'd0, shift_of(input_max)};
        running_max <= 16'd0;
      end

      // issue one butterfly a cycle
      if (issuing) begin
        issue_index <= issue_index + 7'd1;
      end
      if (issue_last) begin
        issuing <= 1'b0;
        if (stage == 3'd7) begin
          finishing <= 1'b1;
        end
      end

      // The next stage starts as the last write of this one enters its
      // request register, so its first read comes one cycle after that write.
      // The banks have no bypass.
      if (restart) begin
        stage   <= stage + 3'd1;
        issuing <= 1'b1;
      end

      // block maximum and stage shift
      if (flight_valid[MAX_POSITION]) begin
        running_max <= boundary ? 16'd0 : stage_max;
      end
      if (boundary && !finishing) begin
        stage_shift <= shift_of(stage_max);
        exponent    <= exponent + {3'd0, shift_of(stage_max)};
      end
      if (boundary && finishing) begin
        output_max <= stage_max;
        done       <= 1'b1;
      end

      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_last  <= '0;
    end else begin
      flight_valid <= {flight_valid[MAX_POSITION-1:0], issuing};
      flight_last  <= {flight_last[MAX_POSITION-1:0], issue_last};
    end
  end

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------

  logic [7:0] read_upper_word;
  logic [7:0] read_lower_word;
  logic       read_upper_bank;
  logic       read_lower_bank;

  dcc_fft_address u_read_upper (
    .point (upper_point(stage, issue_index)),
    .frame (frame),
    .bank  (read_upper_bank),
    .word  (read_upper_word)
  );

  dcc_fft_address u_read_lower (
    .point (lower_point(stage, issue_index)),
    .frame (frame),
    .bank  (read_lower_bank),
    .word  (read_lower_word)
  );

  logic [DATA_POSITION:0] flight_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft0_rd_en    <= 1'b0;
      fft0_rd_addr  <= 8'd0;
      fft1_rd_en    <= 1'b0;
      fft1_rd_addr  <= 8'd0;
      table_rd_en   <= 1'b0;
      table_rd_addr <= 8'd0;
      flight_swap   <= '0;
    end else begin
      fft0_rd_en    <= issuing;
      fft0_rd_addr  <= !issuing ? 8'd0 : read_upper_bank ? read_lower_word : read_upper_word;
      fft1_rd_en    <= issuing;
      fft1_rd_addr  <= !issuing ? 8'd0 : read_lower_bank ? read_lower_word : read_upper_word;
      table_rd_en   <= issuing;
      table_rd_addr <= !issuing ? 8'd0 : {twiddle_index(stage, issue_index), 1'b0};
      flight_swap   <= {flight_swap[DATA_POSITION-1:0], read_upper_bank};
    end
  end

  // --------------------------------------------------------------------------
  // Operands and butterfly
  // --------------------------------------------------------------------------

  logic [31:0] operand_upper;
  logic [31:0] operand_lower;
  logic [31:0] operand_twiddle;

  always_ff @(posedge clk) begin
    operand_upper   <= flight_swap[DATA_POSITION] ? fft1_rd_data : fft0_rd_data;
    operand_lower   <= flight_swap[DATA_POSITION] ? fft0_rd_data : fft1_rd_data;
    operand_twiddle <= table_rd_data;
  end

  logic [15:0] upper_re;
  logic [15:0] upper_im;
  logic [15:0] lower_re;
  logic [15:0] lower_im;
  logic        butterfly_saturated;

  dcc_butterfly u_butterfly (
    .clk       (clk),
    .conjugate (frame),
    .shift     (stage_shift),
    .a_re      (operand_upper[15:0]),
    .a_im      (operand_upper[31:16]),
    .b_re      (operand_lower[15:0]),
    .b_im      (operand_lower[31:16]),
    .w_re      (operand_twiddle[15:0]),
    .w_im      (operand_twiddle[31:16]),
    .upper_re  (upper_re),
    .upper_im  (upper_im),
    .lower_re  (lower_re),
    .lower_im  (lower_im),
    .saturated (butterfly_saturated)
  );

  // --------------------------------------------------------------------------
  // Write requests
  // --------------------------------------------------------------------------

  // Results leave in issue order. A second index walks the pairs again for
  // the writes, which saves carrying both addresses down the pipeline. The
  // stage advances at the edge that registers the last write of a stage, so
  // this mapping never sees the next stage early.
  logic [6:0] write_index;
  logic [7:0] write_upper_word;
  logic [7:0] write_lower_word;
  logic       write_upper_bank;
  logic       write_lower_bank;
  logic       result_valid;

  assign result_valid = flight_valid[RESULT_POSITION];

  dcc_fft_address u_write_upper (
    .point (upper_point(stage, write_index)),
    .frame (frame),
    .bank  (write_upper_bank),
    .word  (write_upper_word)
  );

  dcc_fft_address u_write_lower (
    .point (lower_point(stage, write_index)),
    .frame (frame),
    .bank  (write_lower_bank),
    .word  (write_lower_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 7'd0;
      fft0_en     <= 1'b0;
      fft0_we     <= 1'b0;
      fft0_mask   <= 4'd0;
      fft0_addr   <= 8'd0;
      fft0_wdata  <= 32'd0;
      fft1_en     <= 1'b0;
      fft1_we     <= 1'b0;
      fft1_mask   <= 4'd0;
      fft1_addr   <= 8'd0;
      fft1_wdata  <= 32'd0;
    end else begin
      if (accepted) begin
        write_index <= 7'd0;
      end else if (result_valid) begin
        write_index <= write_index + 7'd1;
      end

      fft0_en    <= result_valid;
      fft0_we    <= result_valid;
      fft0_mask  <= {4{result_valid}};
      fft0_addr  <= !result_valid ? 8'd0 : write_upper_bank ? write_lower_word : write_upper_word;
      fft0_wdata <= !result_valid ? 32'd0 : write_upper_bank ? {lower_im, lower_re} : {upper_im, upper_re};
      fft1_en    <= result_valid;
      fft1_we    <= result_valid;
      fft1_mask  <= {4{result_valid}};
      fft1_addr  <= !result_valid ? 8'd0 : write_lower_bank ? write_lower_word : write_upper_word;
      fft1_wdata <= !result_valid ? 32'd0 : write_lower_bank ? {lower_im, lower_re} : {upper_im, upper_re};
    end
  end

  // The flag is a pulse in the done cycle. A level held until the next start
  // would set a sticky status bit again right after software clears it.
  logic saturation_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation_seen <= 1'b0;
      saturated       <= 1'b0;
    end else begin
      if (accepted) begin
        saturation_seen <= 1'b0;
      end else if (result_valid && butterfly_saturated) begin
        saturation_seen <= 1'b1;
      end

      saturated <= boundary && finishing && saturation_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Block maximum of the results
  // --------------------------------------------------------------------------

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'd0 - value : value;
  endfunction

  function automatic logic [15:0] larger(input logic [15:0] first, input logic [15:0] second);
    return first > second ? first : second;
  endfunction

  logic [15:0] upper_re_magnitude;
  logic [15:0] upper_im_magnitude;
  logic [15:0] lower_re_magnitude;
  logic [15:0] lower_im_magnitude;

  always_ff @(posedge clk) begin
    upper_re_magnitude <= magnitude(upper_re);
    upper_im_magnitude <= magnitude(upper_im);
    lower_re_magnitude <= magnitude(lower_re);
    lower_im_magnitude <= magnitude(lower_im);
    butterfly_max      <= larger(larger(upper_re_magnitude, upper_im_magnitude),
                                 larger(lower_re_magnitude, lower_im_magnitude));
  end

endmodule
