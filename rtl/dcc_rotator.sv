// ============================================================================
// dcc_rotator.sv    Real-FFT split, cross-power phase and rotation
// ============================================================================

module dcc_rotator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  command,
  input  logic        first,
  input  logic [15:0] offset,
  input  logic [7:0]  band_low,
  input  logic [7:0]  band_high,
  input  logic [4:0]  fft_exponent,
  input  logic [15:0] fft_max,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] delay,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0] phase_track,
  input  logic [4:0]  average_shift_pa,
  input  logic [31:0] average_max,
  output logic        done,
  output logic        busy,
  output logic [23:0] phase_error,
  output logic [5:0]  exponent,
  output logic        saturated,

  output logic        bin_valid,
  output logic [7:0]  bin_index,
  output logic [15:0] bin_re,
  output logic [15:0] bin_im,
  output logic [15:0] inverse_max,

  output logic        fft0_en,
  output logic        fft0_we,
  output logic [3:0]  fft0_mask,
  output logic [7:0]  fft0_addr,
  output logic [31:0] fft0_wdata,
  output logic        fft1_en,
  output logic        fft1_we,
  output logic [3:0]  fft1_mask,
  output logic [7:0]  fft1_addr,
  output logic [31:0] fft1_wdata,

  output logic        fft0_rd_en,
  output logic [7:0]  fft0_rd_addr,
  input  logic [31:0] fft0_rd_data,
  output logic        fft1_rd_en,
  output logic [7:0]  fft1_rd_addr,
  input  logic [31:0] fft1_rd_data,

  output logic        table_en,
  output logic        table_we,
  output logic [3:0]  table_mask,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic [31:0] table_rdata,

  output logic        table_rd_en,
  output logic [7:0]  table_rd_addr,
  input  logic [31:0] table_rd_data,

  output logic        avg_rd_en,
  output logic [7:0]  avg_rd_addr,
  input  logic [31:0] avg_re_rd_data,
  input  logic [31:0] avg_im_rd_data
);

  localparam logic [1:0] COMMAND_SPLIT   = 2'd0;
  localparam logic [1:0] COMMAND_ROTATE  = 2'd1;
  localparam logic [1:0] COMMAND_INVERSE = 2'd2;

  localparam int STAGES = 17;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [1:0] block_shift(input logic [31:0] maximum);
    if (maximum < 32'd8192) begin
      return 2'd0;
    end else if (maximum < 32'd16384) begin
      return 2'd1;
    end else begin
      return 2'd2;
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic fits16(input logic [4:0] top);
    return top == '0 || top == '1;
  endfunction

  function automatic logic [15:0] magnitude16(input logic [15:0] value);
    return value[15] ? 16'd0 - value : value;
  endfunction

  function automatic logic in_band(input logic [7:0] bin, input logic [7:0] low, input logic [7:0] high);
    return bin >= low && bin <= high;
  endfunction

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ISSUE,
    STATE_DRAIN,
    STATE_PHASE,
    STATE_FINISH
  } state_t;

  state_t            state;
  logic              split_pass;
  logic              rotate_pass;
  logic              inverse_pass;
  logic              first_burst;
  logic [7:0]        issue_index;
  logic [1:0]        issue_phase;
  logic [1:0]        issue_phase_last;
  logic              issue_now;
  logic              issue_last;
  logic [7:0]        issue_item;
  logic              issue_split;
  logic              issue_rotate;
  logic              issue_inverse;
  logic [STAGES-1:0] token_valid;
  logic [7:0]        token_index [STAGES];
  logic              drained;
  logic              finishing;
  logic              cross_power_enable;
  logic              cordic_start;
  logic              cordic_done;
  logic [23:0]       cordic_phase;
  logic              launch;

  assign launch             = state == STATE_IDLE && start;
  assign issue_last         = rotate_pass ? issue_index == 8'd255 : issue_index == 8'd128;

  // The first item issues in the start cycle, before the pass settings are
  // registered, so its requests decode the command itself.
  assign issue_now     = launch || (state == STATE_ISSUE && issue_phase == 2'd0);
  assign issue_item    = launch ? 8'd0 : issue_index;
  assign issue_split   = launch ? command == COMMAND_SPLIT : split_pass;
  assign issue_rotate  = launch ? command == COMMAND_ROTATE : rotate_pass;
  assign issue_inverse = launch ? command == COMMAND_INVERSE : inverse_pass;
  assign cross_power_enable = split_pass && !first_burst;
  assign cordic_start       = state == STATE_DRAIN && drained && cross_power_enable;
  assign finishing          = (state == STATE_DRAIN && drained && !cross_power_enable)
                              || (state == STATE_PHASE && cordic_done);

  // A pass ends once its last item has passed the stage before the one that
  // loads its final register, so that done comes with that register: the last
  // bin in the rotate pass, the block maximum in the inverse split and the
  // last cross-power sum in the split (pair 128 has no mirror product).
  always_comb begin
    if (rotate_pass) begin
      drained = token_valid[5:0] == '0;
    end else if (inverse_pass) begin
      drained = token_valid[9:0] == '0;
    end else begin
      drained = token_valid[15:0] == '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= STATE_IDLE;
      busy             <= 1'b0;
      done             <= 1'b0;
      split_pass       <= 1'b0;
      rotate_pass      <= 1'b0;
      inverse_pass     <= 1'b0;
      first_burst      <= 1'b0;
      issue_index      <= 8'd0;
      issue_phase      <= 2'd0;
      issue_phase_last <= 2'd0;
    end else begin
      done <= finishing;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state        <= STATE_ISSUE;
            busy         <= 1'b1;
            split_pass   <= command == COMMAND_SPLIT;
            rotate_pass  <= command == COMMAND_ROTATE;
            inverse_pass <= command == COMMAND_INVERSE;
            first_burst  <= first;
            issue_index  <= 8'd1;
            issue_phase  <= command == COMMAND_SPLIT || command == COMMAND_INVERSE ? 2'd1 : 2'd0;
            if (command == COMMAND_SPLIT) begin
              issue_phase_last <= 2'd2;
            end else if (command == COMMAND_INVERSE) begin
              issue_phase_last <= 2'd1;
            end else begin
              issue_phase_last <= 2'd0;
            end
          end
        end
        STATE_ISSUE: begin
          issue_phase <= issue_phase == issue_phase_last ? 2'd0 : issue_phase + 2'd1;
          if (issue_now) begin
            issue_index <= issue_index + 8'd1;
            if (issue_last) begin
              state <= STATE_DRAIN;
            end
          end
        end
        STATE_DRAIN: begin
          if (drained) begin
            state <= cross_power_enable ? STATE_PHASE : STATE_FINISH;
          end
        end
        STATE_PHASE: begin
          if (cordic_done) begin
            state <= STATE_FINISH;
          end
        end
        default: begin
          state <= STATE_IDLE;
          busy  <= 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Pass settings, taken at start
  // --------------------------------------------------------------------------

  logic [7:0]  band_low_q;
  logic [7:0]  band_high_q;
  logic [4:0]  pa;
  logic [1:0]  combine_shift;
  logic [1:0]  split_shift;
  logic [1:0]  inverse_shift;
  logic [23:0] angle_step;
  logic [23:0] launch_step;

  assign launch_step   = command == COMMAND_ROTATE ? 24'd0 - {delay[16:0], 7'd0} : {offset[15], offset, 7'd0};
  assign split_shift   = block_shift({16'd0, fft_max}) + 2'd1;
  assign inverse_shift = block_shift(average_max >> average_shift_pa) + 2'd1;

  always_ff @(posedge clk) begin
    if (launch) begin
      band_low_q  <= band_low;
      band_high_q <= band_high;
      pa          <= average_shift_pa;
      if (command == COMMAND_INVERSE) begin
        combine_shift <= inverse_shift;
      end else begin
        combine_shift <= split_shift;
      end
      angle_step <= launch_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= 6'd0;
    end else if (launch && command == COMMAND_SPLIT) begin
      exponent <= 6'(fft_exponent) + 6'(split_shift);
    end
  end

  // --------------------------------------------------------------------------
  // Item issue and token delay line
  // --------------------------------------------------------------------------

  // A token enters when an item (split pair, bin or inverse pair) issues its
  // first read. Stage d of the line is d cycles after that read request.
  // The rotate and inverse passes end with tokens still in the deep stages,
  // where the stopped clock holds them, so a new pass clears the line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else if (launch) begin
      token_valid <= STAGES'(1);
    end else begin
      token_valid <= {token_valid[STAGES-2:0], issue_now};
    end
  end

  // An index is used only where its token_valid bit is set, so the line of
  // indices needs no reset.
  always_ff @(posedge clk) begin
    token_index[0] <= issue_item;
    for (int stage = 1; stage < STAGES; stage++) begin
      token_index[stage] <= token_index[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Angles and table indices
  // --------------------------------------------------------------------------

  // bin_angle is k m 2^7 in the split and phi - k d 2^7 in the rotate pass.
  // mirror_angle is (256 - k) m 2^7 for the second bin of a split pair.
  logic [23:0] bin_angle;
  logic [23:0] mirror_angle;
  logic [23:0] index_angle;
  logic [7:0]  bin_table_address;
  logic        bin_table_negate;
  logic [7:0]  mirror_table_address;
  logic        mirror_table_negate;

  always_ff @(posedge clk) begin
    if (launch) begin
      bin_angle    <= command == COMMAND_ROTATE ? phase_track + launch_step : 24'd0;
      mirror_angle <= {offset[8:0], 15'd0};
    end else begin
      if ((rotate_pass && issue_now) || (split_pass && token_valid[4])) begin
        bin_angle <= bin_angle + angle_step;
      end
      if (split_pass && token_valid[5]) begin
        mirror_angle <= mirror_angle - angle_step;
      end
    end
  end

  assign index_angle = launch ? phase_track : bin_angle;

  dcc_phase_index u_bin_index (
    .angle   (index_angle),
    .address (bin_table_address),
    .negate  (bin_table_negate)
  );

  dcc_phase_index u_mirror_index (
    .angle   (mirror_angle),
    .address (mirror_table_address),
    .negate  (mirror_table_negate)
  );

  // --------------------------------------------------------------------------
  // FFT bank reads
  // --------------------------------------------------------------------------

  logic       fft_read_next;
  logic [7:0] fft_read_point;
  logic       fft_read_bank;
  logic [7:0] fft_read_word;
  logic [2:0] fft_bank_pipe;
  logic [31:0] fft_read_data;

  always_comb begin
    fft_read_next  = 1'b0;
    fft_read_point = 8'd0;
    if ((issue_split || issue_rotate) && issue_now) begin
      fft_read_next  = 1'b1;
      fft_read_point = issue_item;
    end else if (split_pass && token_valid[0]) begin
      fft_read_next  = 1'b1;
      fft_read_point = 8'd0 - token_index[0];
    end
  end

  dcc_fft_address u_read_address (
    .point (fft_read_point),
    .frame (1'b0),
    .bank  (fft_read_bank),
    .word  (fft_read_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft0_rd_en    <= 1'b0;
      fft0_rd_addr  <= 8'd0;
      fft1_rd_en    <= 1'b0;
      fft1_rd_addr  <= 8'd0;
      fft_bank_pipe <= 3'd0;
    end else begin
      fft0_rd_en    <= fft_read_next && !fft_read_bank;
      fft0_rd_addr  <= fft_read_next && !fft_read_bank ? fft_read_word : 8'd0;
      fft1_rd_en    <= fft_read_next && fft_read_bank;
      fft1_rd_addr  <= fft_read_next && fft_read_bank ? fft_read_word : 8'd0;
      fft_bank_pipe <= {fft_bank_pipe[1:0], fft1_rd_en};
    end
  end

  assign fft_read_data = fft_bank_pipe[2] ? fft1_rd_data : fft0_rd_data;

  // --------------------------------------------------------------------------
  // Table reads
  // --------------------------------------------------------------------------

  // Port 0 gives the split and inverse twiddles and the rotation, port 1 the
  // delay removal. Each read carries the sign of its half circle along.
  logic       twiddle_next;
  logic [7:0] twiddle_address;
  logic       twiddle_negate;
  logic [3:0] twiddle_negate_pipe;
  logic       removal_next;
  logic [7:0] removal_address;
  logic       removal_negate;
  logic [3:0] removal_negate_pipe;

  always_comb begin
    twiddle_next    = 1'b0;
    twiddle_address = 8'd0;
    twiddle_negate  = 1'b0;
    if (issue_rotate && issue_now) begin
      twiddle_next    = 1'b1;
      twiddle_address = bin_table_address;
      twiddle_negate  = bin_table_negate;
    end else if (split_pass && token_valid[0]) begin
      twiddle_next    = 1'b1;
      twiddle_address = token_index[0];
    end else if (split_pass && token_valid[1]) begin
      twiddle_next    = 1'b1;
      twiddle_address = 8'd0 - token_index[1];
    end else if (inverse_pass && token_valid[1]) begin
      twiddle_next    = 1'b1;
      twiddle_address = token_index[1];
    end else if (inverse_pass && token_valid[2]) begin
      twiddle_next    = 1'b1;
      twiddle_address = 8'd0 - token_index[2];
    end
  end

  always_comb begin
    removal_next    = 1'b0;
    removal_address = 8'd0;
    removal_negate  = 1'b0;
    if (cross_power_enable && token_valid[4]) begin
      removal_next    = 1'b1;
      removal_address = bin_table_address;
      removal_negate  = bin_table_negate;
    end else if (cross_power_enable && token_valid[5]) begin
      removal_next    = 1'b1;
      removal_address = mirror_table_address;
      removal_negate  = mirror_table_negate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_en            <= 1'b0;
      table_addr          <= 8'd0;
      table_rd_en         <= 1'b0;
      table_rd_addr       <= 8'd0;
      twiddle_negate_pipe <= 4'd0;
      removal_negate_pipe <= 4'd0;
    end else begin
      table_en            <= twiddle_next;
      table_addr          <= twiddle_address;
      table_rd_en         <= removal_next;
      table_rd_addr       <= removal_address;
      twiddle_negate_pipe <= {twiddle_negate_pipe[2:0], twiddle_negate};
      removal_negate_pipe <= {removal_negate_pipe[2:0], removal_negate};
    end
  end

  assign table_we    = 1'b0;
  assign table_mask  = 4'd0;
  assign table_wdata = 32'd0;

  // --------------------------------------------------------------------------
  // Average reads
  // --------------------------------------------------------------------------

  logic               average_read_next;
  logic [7:0]         average_read_address;
  logic [31:0]        average16;

  always_comb begin
    average_read_next    = 1'b0;
    average_read_address = 8'd0;
    if (issue_inverse && issue_now) begin
      average_read_next    = 1'b1;
      average_read_address = issue_item;
    end else if (inverse_pass && token_valid[0]) begin
      average_read_next    = 1'b1;
      average_read_address = 8'd0 - token_index[0];
    end else if (cross_power_enable && token_valid[8]) begin
      average_read_next    = 1'b1;
      average_read_address = token_index[8];
    end else if (cross_power_enable && token_valid[9]) begin
      average_read_next    = 1'b1;
      average_read_address = 8'd0 - token_index[9];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_rd_en   <= 1'b0;
      avg_rd_addr <= 8'd0;
    end else begin
      avg_rd_en   <= average_read_next;
      avg_rd_addr <= average_read_address;
    end
  end

  // The shift from the block maximum keeps A >>> pa within 15 bits.
  assign average16 = {16'($signed(avg_im_rd_data) >>> pa), 16'($signed(avg_re_rd_data) >>> pa)};

  // --------------------------------------------------------------------------
  // Pair sums and differences
  // --------------------------------------------------------------------------

  // Split: upper Z[k] and mirror Z[256-k], the mirror straight from the bank.
  // Inverse: upper A16[k] and mirror A16[256-k], both registered.
  logic [31:0]        upper_q;
  logic [31:0]        mirror_q;
  logic [31:0]        pair_mirror;
  logic               pair_dc;
  logic signed [15:0] upper_re;
  logic signed [15:0] upper_im;
  logic signed [15:0] mirror_re;
  logic signed [15:0] mirror_im;
  logic signed [17:0] pair_sum_re;
  logic signed [17:0] pair_sum_im;
  logic signed [17:0] pair_difference_re;
  logic signed [17:0] pair_difference_im;
  logic signed [17:0] dc_plus_nyquist;
  logic signed [17:0] dc_minus_nyquist;

  always_ff @(posedge clk) begin
    if (token_valid[3]) begin
      upper_q <= split_pass ? fft_read_data : average16;
    end
    if (token_valid[4]) begin
      mirror_q <= average16;
    end
  end

  assign pair_mirror = split_pass ? fft_read_data : mirror_q;
  assign pair_dc     = split_pass ? token_index[4] == 8'd0 : token_index[5] == 8'd0;
  assign upper_re    = upper_q[15:0];
  assign upper_im    = upper_q[31:16];
  assign mirror_re   = pair_mirror[15:0];
  assign mirror_im   = pair_mirror[31:16];

  assign pair_difference_re = 18'(upper_re) - 18'(mirror_re);
  assign pair_difference_im = 18'(upper_im) + 18'(mirror_im);
  assign dc_plus_nyquist    = 18'(upper_re) + 18'(upper_im);
  assign dc_minus_nyquist   = 18'(upper_re) - 18'(upper_im);

  // Bin 0 holds DC and Nyquist. The inverse doubles them to undo the extra
  // bit that the forward split takes there.
  always_comb begin
    if (!pair_dc) begin
      pair_sum_re = 18'(upper_re) + 18'(mirror_re);
      pair_sum_im = 18'(upper_im) - 18'(mirror_im);
    end else if (split_pass) begin
      pair_sum_re = dc_plus_nyquist;
      pair_sum_im = dc_minus_nyquist;
    end else begin
      pair_sum_re = dc_plus_nyquist <<< 1;
      pair_sum_im = dc_minus_nyquist <<< 1;
    end
  end

  // Every cycle loads the next sum, so tap d sits d cycles after its pair.
  logic signed [17:0] sum_pipe_re [4];
  logic signed [17:0] sum_pipe_im [4];

  always_ff @(posedge clk) begin
    sum_pipe_re[0] <= pair_sum_re;
    sum_pipe_im[0] <= pair_sum_im;
    for (int stage = 1; stage < 4; stage++) begin
      sum_pipe_re[stage] <= sum_pipe_re[stage-1];
      sum_pipe_im[stage] <= sum_pipe_im[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier 0: split and inverse twiddles, rotation, mirror delay removal
  // --------------------------------------------------------------------------

  logic [31:0]        combined;
  logic signed [17:0] combined_re;
  logic signed [17:0] combined_im;
  logic signed [17:0] read_re;
  logic signed [17:0] read_im;
  logic signed [17:0] multiplier0_a_re;
  logic signed [17:0] multiplier0_a_im;
  logic signed [15:0] multiplier0_b_re;
  logic signed [15:0] multiplier0_b_im;
  logic               multiplier0_conjugate;
  // The fraction bits below 2^15 are dropped by every reader of multiplier 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] multiplier0_re;
  logic signed [34:0] multiplier0_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign combined_re = 18'($signed(combined[15:0]));
  assign combined_im = 18'($signed(combined[31:16]));
  assign read_re     = 18'($signed(fft_read_data[15:0]));
  assign read_im     = 18'($signed(fft_read_data[31:16]));

  always_ff @(posedge clk) begin
    if ((split_pass && token_valid[4]) || (inverse_pass && token_valid[5])) begin
      multiplier0_a_re      <= pair_difference_re;
      multiplier0_a_im      <= pair_difference_im;
      multiplier0_b_re      <= pair_dc ? 16'sd0 : table_rdata[15:0];
      multiplier0_b_im      <= pair_dc ? 16'sd0 : table_rdata[31:16];
      multiplier0_conjugate <= inverse_pass;
    end else if ((split_pass && token_valid[5]) || (inverse_pass && token_valid[6])) begin
      // the mirror bin's difference is -conj of the upper bin's
      multiplier0_a_re      <= -multiplier0_a_re;
      multiplier0_b_re      <= table_rdata[15:0];
      multiplier0_b_im      <= table_rdata[31:16];
      multiplier0_conjugate <= inverse_pass;
    end else if (split_pass && token_valid[9]) begin
      multiplier0_a_re      <= removal_negate_pipe[3] ? -combined_re : combined_re;
      multiplier0_a_im      <= removal_negate_pipe[3] ? -combined_im : combined_im;
      multiplier0_b_re      <= table_rd_data[15:0];
      multiplier0_b_im      <= table_rd_data[31:16];
      multiplier0_conjugate <= 1'b1;
    end else if (rotate_pass && token_valid[3]) begin
      multiplier0_a_re      <= twiddle_negate_pipe[3] ? -read_re : read_re;
      multiplier0_a_im      <= twiddle_negate_pipe[3] ? -read_im : read_im;
      multiplier0_b_re      <= table_rdata[15:0];
      multiplier0_b_im      <= table_rdata[31:16];
      multiplier0_conjugate <= 1'b0;
    end
  end

  dcc_complex_multiplier u_multiplier0 (
    .clk        (clk),
    .a_re       (multiplier0_a_re),
    .a_im       (multiplier0_a_im),
    .b_re       (multiplier0_b_re),
    .b_im       (multiplier0_b_im),
    .conjugate  (multiplier0_conjugate),
    .product_re (multiplier0_re),
    .product_im (multiplier0_im)
  );

  // --------------------------------------------------------------------------
  // Split and inverse split outputs, bank writes
  // --------------------------------------------------------------------------

  logic               combine_upper;
  logic               combine_mirror;
  logic [7:0]         combine_index;
  logic [7:0]         combine_bin;
  logic               combine_single;
  logic signed [17:0] combine_sum_re;
  logic signed [17:0] combine_sum_im;
  logic [15:0]        combine_re;
  logic [15:0]        combine_im;
  logic               combine_clipped;
  logic               write_next;
  logic [7:0]         write_point;
  logic               write_bank;
  logic [7:0]         write_word;

  assign combine_upper  = (split_pass && token_valid[7]) || (inverse_pass && token_valid[8]);
  assign combine_mirror = (split_pass && token_valid[8]) || (inverse_pass && token_valid[9]);

  always_comb begin
    if (split_pass) begin
      combine_index = token_valid[7] ? token_index[7] : token_index[8];
    end else begin
      combine_index = token_valid[8] ? token_index[8] : token_index[9];
    end
  end

  // Bins 0 and 128 have no mirror of their own.
  assign combine_single = combine_index[6:0] == 7'd0;
  assign combine_bin    = combine_mirror ? 8'd0 - combine_index : combine_index;
  assign write_next     = combine_upper || (combine_mirror && !combine_single);
  assign combine_sum_re = combine_mirror ? sum_pipe_re[3] : sum_pipe_re[2];
  assign combine_sum_im = combine_mirror ? -sum_pipe_im[3] : sum_pipe_im[2];

  dcc_split_combine u_combine (
    .sum_re     (combine_sum_re),
    .sum_im     (combine_sum_im),
    .scaled_re  (multiplier0_re[34:15]),
    .scaled_im  (multiplier0_im[34:15]),
    .inverse    (inverse_pass),
    .shift      (combine_shift),
    .result_re  (combine_re),
    .result_im  (combine_im),
    .clipped    (combine_clipped)
  );

  // The inverse frame takes its points in bit-reversed order.
  always_comb begin
    if (inverse_pass) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        write_point[bit_index] = combine_bin[7 - bit_index];
      end
    end else begin
      write_point = combine_bin;
    end
  end

  dcc_fft_address u_write_address (
    .point (write_point),
    .frame (inverse_pass),
    .bank  (write_bank),
    .word  (write_word)
  );

  always_ff @(posedge clk) begin
    combined <= {combine_im, combine_re};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft0_en    <= 1'b0;
      fft0_we    <= 1'b0;
      fft0_mask  <= 4'd0;
      fft0_addr  <= 8'd0;
      fft0_wdata <= 32'd0;
      fft1_en    <= 1'b0;
      fft1_we    <= 1'b0;
      fft1_mask  <= 4'd0;
      fft1_addr  <= 8'd0;
      fft1_wdata <= 32'd0;
    end else begin
      fft0_en    <= write_next && !write_bank;
      fft0_we    <= write_next && !write_bank;
      fft0_mask  <= {4{write_next && !write_bank}};
      fft0_addr  <= write_next && !write_bank ? write_word : 8'd0;
      fft0_wdata <= write_next && !write_bank ? {combine_im, combine_re} : 32'd0;
      fft1_en    <= write_next && write_bank;
      fft1_we    <= write_next && write_bank;
      fft1_mask  <= {4{write_next && write_bank}};
      fft1_addr  <= write_next && write_bank ? write_word : 8'd0;
      fft1_wdata <= write_next && write_bank ? {combine_im, combine_re} : 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier 1: upper delay removal and both cross-power products
  // --------------------------------------------------------------------------

  logic signed [17:0] removed_re;
  logic signed [17:0] removed_im;
  logic signed [17:0] multiplier1_a_re;
  logic signed [17:0] multiplier1_a_im;
  logic signed [15:0] multiplier1_b_re;
  logic signed [15:0] multiplier1_b_im;
  logic signed [34:0] multiplier1_re;
  logic signed [34:0] multiplier1_im;

  // X' = X conj(E) >>> 15 is kept whole, so it needs 18 bits.
  always_ff @(posedge clk) begin
    if (split_pass && token_valid[11]) begin
      removed_re <= multiplier1_re[32:15];
      removed_im <= multiplier1_im[32:15];
    end else if (split_pass && token_valid[12]) begin
      removed_re <= multiplier0_re[32:15];
      removed_im <= multiplier0_im[32:15];
    end
  end

  always_ff @(posedge clk) begin
    if (split_pass && token_valid[8]) begin
      multiplier1_a_re <= removal_negate_pipe[3] ? -combined_re : combined_re;
      multiplier1_a_im <= removal_negate_pipe[3] ? -combined_im : combined_im;
      multiplier1_b_re <= table_rd_data[15:0];
      multiplier1_b_im <= table_rd_data[31:16];
    end else if (split_pass && (token_valid[12] || token_valid[13])) begin
      multiplier1_a_re <= removed_re;
      multiplier1_a_im <= removed_im;
      multiplier1_b_re <= average16[15:0];
      multiplier1_b_im <= average16[31:16];
    end
  end

  dcc_complex_multiplier u_multiplier1 (
    .clk        (clk),
    .a_re       (multiplier1_a_re),
    .a_im       (multiplier1_a_im),
    .b_re       (multiplier1_b_re),
    .b_im       (multiplier1_b_im),
    .conjugate  (1'b1),
    .product_re (multiplier1_re),
    .product_im (multiplier1_im)
  );

  // --------------------------------------------------------------------------
  // Cross-power sum and phase
  // --------------------------------------------------------------------------

  logic [47:0] cross_re;
  logic [47:0] cross_im;
  logic [7:0]  cross_mirror_bin;
  logic        cross_add;

  assign cross_mirror_bin = 8'd0 - token_index[16];

  always_comb begin
    cross_add = 1'b0;
    if (cross_power_enable && token_valid[15]) begin
      cross_add = in_band(token_index[15], band_low_q, band_high_q);
    end else if (cross_power_enable && token_valid[16] && token_index[16][6:0] != 7'd0) begin
      cross_add = in_band(cross_mirror_bin, band_low_q, band_high_q);
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      cross_re <= 48'd0;
      cross_im <= 48'd0;
    end else if (cross_add) begin
      cross_re <= cross_re + 48'(multiplier1_re);
      cross_im <= cross_im + 48'(multiplier1_im);
    end
  end

  dcc_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .vector_re (cross_re),
    .vector_im (cross_im),
    .done      (cordic_done),
    .phase     (cordic_phase)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= 24'd0;
    end else if (state == STATE_PHASE && cordic_done) begin
      phase_error <= cordic_phase;
    end else if (state == STATE_DRAIN && drained && split_pass && first_burst) begin
      phase_error <= 24'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Rotated bin stream
  // --------------------------------------------------------------------------

  // Bin 0 holds DC and Nyquist and passes unrotated.
  logic [31:0] dc_bin;
  logic [15:0] rotated_re;
  logic [15:0] rotated_im;
  logic        rotated_clipped;
  logic        stream_dc;

  always_ff @(posedge clk) begin
    if (rotate_pass && token_valid[3] && token_index[3] == 8'd0) begin
      dc_bin <= fft_read_data;
    end
  end

  assign stream_dc       = token_index[6] == 8'd0;
  assign rotated_re      = saturate16(multiplier0_re[34:15]);
  assign rotated_im      = saturate16(multiplier0_im[34:15]);
  assign rotated_clipped = !fits16(multiplier0_re[34:30]) || !fits16(multiplier0_im[34:30]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_index <= 8'd0;
      bin_re    <= 16'd0;
      bin_im    <= 16'd0;
    end else if (rotate_pass && token_valid[6]) begin
      bin_valid <= 1'b1;
      bin_index <= token_index[6];
      bin_re    <= stream_dc ? dc_bin[15:0] : rotated_re;
      bin_im    <= stream_dc ? dc_bin[31:16] : rotated_im;
    end else begin
      bin_valid <= 1'b0;
      bin_index <= 8'd0;
      bin_re    <= 16'd0;
      bin_im    <= 16'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Inverse split block maximum
  // --------------------------------------------------------------------------

  logic        written;
  logic [15:0] written_re;
  logic [15:0] written_im;
  logic [15:0] word_max;
  logic        word_max_valid;

  assign written_re = magnitude16(combined[15:0]);
  assign written_im = magnitude16(combined[31:16]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written        <= 1'b0;
      word_max_valid <= 1'b0;
      word_max       <= 16'd0;
      inverse_max    <= 16'd0;
    end else begin
      written        <= inverse_pass && write_next;
      word_max_valid <= written;
      word_max       <= written_re > written_im ? written_re : written_im;
      if (launch && command == COMMAND_INVERSE) begin
        inverse_max <= 16'd0;
      end else if (word_max_valid && word_max > inverse_max) begin
        inverse_max <= word_max;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Saturation
  // --------------------------------------------------------------------------

  // Reported as one pulse with done, so that a clear of the sticky status
  // bit is not undone by a level held until the next pass.
  logic clip_now;
  logic clipped_any;

  assign clip_now = (write_next && combine_clipped) || (rotate_pass && token_valid[6] && !stream_dc && rotated_clipped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped_any <= 1'b0;
      saturated   <= 1'b0;
    end else begin
      clipped_any <= !launch && (clipped_any || clip_now);
      saturated   <= finishing && (clipped_any || clip_now);
    end
  end

endmodule
