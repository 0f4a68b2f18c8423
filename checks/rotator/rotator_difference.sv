// ============================================================================
// rotator_difference.sv    Rotator with the mutated register beside it
// ============================================================================

// The mutant differs from the rotator in one register's load rule only. Its
// copy of that register sits here beside the rotator, fed from the rotator's
// own nets, and every read of the register compares the two. The rest of
// the mutant is the rotator itself for as long as no read sees a difference.
module rotator_difference #(
  parameter int CHANGE          = 0,
  parameter bit VALUE_COMPARE   = 1'b0,
  parameter bit UPPER_HOLD_RULE = 1'b0,
  parameter bit BAND_LOW_RULE   = 1'b0,
  parameter int BAND_WIDTH_READ = 0,
  parameter bit BAND_LOW_INSIDE = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [1:0]  command,
  input logic        first,
  input logic [15:0] offset,
  input logic [7:0]  band_low,
  input logic [7:0]  band_high,
  input logic [4:0]  fft_exponent,
  input logic [15:0] fft_max,
  input logic [23:0] delay,
  input logic [23:0] phase_track,
  input logic [23:0] phase_predicted,
  input logic [4:0]  average_shift_pa,
  input logic [31:0] average_max,
  input logic        residual_done,
  input logic [31:0] fft0_rd_data,
  input logic [31:0] fft1_rd_data,
  input logic [31:0] table_rdata,
  input logic [31:0] avg_re_rd_data,
  input logic [31:0] avg_im_rd_data
);

  localparam int UPPER_HOLD   = 0;
  localparam int BAND_LOW     = 1;
  localparam int UPPER_EARLY  = 2;
  localparam int BAND_LOW_BIT = 3;
  localparam int TURNED_EARLY = 4;

  localparam logic [1:0] COMMAND_ROTATE  = 2'd1;
  localparam logic [1:0] COMMAND_INVERSE = 2'd2;
  localparam logic [2:0] STATE_ISSUE     = 3'd1;
  localparam logic [2:0] STATE_SETUP     = 3'd3;
  localparam logic [2:0] STATE_DIVIDE    = 3'd6;

  // --------------------------------------------------------------------------
  // Rotator
  // --------------------------------------------------------------------------

  dcc_rotator dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .command          (command),
    .first            (first),
    .offset           (offset),
    .band_low         (band_low),
    .band_high        (band_high),
    .fft_exponent     (fft_exponent),
    .fft_max          (fft_max),
    .delay            (delay),
    .phase_track      (phase_track),
    .phase_predicted  (phase_predicted),
    .average_shift_pa (average_shift_pa),
    .average_max      (average_max),
    .done             (),
    .busy             (),
    .phase_error      (),
    .exponent         (),
    .saturated        (),
    .angle_low_valid  (),
    .angle_high_valid (),
    .angle            (),
    .band_width       (),
    .residual_done    (residual_done),
    .bin_valid        (),
    .bin_index        (),
    .bin_re           (),
    .bin_im           (),
    .inverse_max      (),
    .fft0_en          (),
    .fft0_we          (),
    .fft0_mask        (),
    .fft0_addr        (),
    .fft0_wdata       (),
    .fft1_en          (),
    .fft1_we          (),
    .fft1_mask        (),
    .fft1_addr        (),
    .fft1_wdata       (),
    .fft0_rd_en       (),
    .fft0_rd_addr     (),
    .fft0_rd_data     (fft0_rd_data),
    .fft1_rd_en       (),
    .fft1_rd_addr     (),
    .fft1_rd_data     (fft1_rd_data),
    .table_en         (),
    .table_we         (),
    .table_mask       (),
    .table_addr       (),
    .table_wdata      (),
    .table_rdata      (table_rdata),
    .avg_rd_en        (),
    .avg_rd_addr      (),
    .avg_re_rd_data   (avg_re_rd_data),
    .avg_im_rd_data   (avg_im_rd_data)
  );

  logic        busy;
  logic [11:0] valid;
  logic [7:0]  index [12];

  assign busy  = dut.busy;
  assign valid = dut.token_valid;

  always_comb begin
    for (int stage = 0; stage < 12; stage++) begin
      index[stage] = dut.token_index[stage];
    end
  end

  // --------------------------------------------------------------------------
  // Start of the run
  // --------------------------------------------------------------------------

  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Port history and rules of the driving logic
  // --------------------------------------------------------------------------

  // A launch is a start seen while busy is low.
  logic       launch;
  logic       last_launch_rotate;
  logic [7:0] band_low_previous;

  assign launch = start && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_launch_rotate <= 1'b0;
    end else if (launch) begin
      last_launch_rotate <= command == COMMAND_ROTATE;
    end
  end

  always_ff @(posedge clk) begin
    band_low_previous <= band_low;
  end

  // An inverse split is launched only after a rotate pass, with no other
  // launch and no reset between them.
  always_comb begin
    if (UPPER_HOLD_RULE && launch && command == COMMAND_INVERSE) begin
      assume (last_launch_rotate);
    end
  end

  // The band may change only in a cycle where busy is low.
  always_comb begin
    if (BAND_LOW_RULE && !initial_cycle && busy) begin
      assume (band_low == band_low_previous);
    end
  end

  // --------------------------------------------------------------------------
  // Held upper bin
  // --------------------------------------------------------------------------

  logic        upper_split;
  logic        upper_dc;
  logic        upper_turned;
  logic        changed_split;
  logic        changed_turned;
  logic [1:0]  upper_load;
  logic [1:0]  changed_load;
  logic [33:0] upper_copy;
  logic        upper_taint;
  logic        upper_differs;

  assign upper_split  = dut.split_pass && valid[3];
  assign upper_dc     = dut.inverse_pass && valid[3] && index[3] == 8'd0;
  assign upper_turned = dut.inverse_pass && valid[6] && index[6] != 8'd0;

  assign changed_split  = CHANGE == UPPER_EARLY ? dut.split_pass && valid[2] : upper_split;
  always_comb begin
    if (CHANGE == UPPER_HOLD) begin
      changed_turned = index[6] != 8'd0;
    end else if (CHANGE == TURNED_EARLY) begin
      changed_turned = dut.inverse_pass && valid[5] && index[5] != 8'd0;
    end else begin
      changed_turned = upper_turned;
    end
  end

  // load source: 1 bank word, 2 average, 3 turned, 0 none
  assign upper_load   = upper_split ? 2'd1 : upper_dc ? 2'd2 : upper_turned ? 2'd3 : 2'd0;
  assign changed_load = changed_split ? 2'd1 : upper_dc ? 2'd2 : changed_turned ? 2'd3 : 2'd0;

  always_ff @(posedge clk) begin
    if (changed_split) begin
      upper_copy <= {17'($signed(dut.fft_read_data[31:16])), 17'($signed(dut.fft_read_data[15:0]))};
    end else if (upper_dc) begin
      upper_copy <= {17'($signed(dut.average16[31:16])), 17'($signed(dut.average16[15:0]))};
    end else if (changed_turned) begin
      upper_copy <= {dut.turned_im, dut.turned_re};
    end
  end

  // A load from another source, or in another cycle, marks the copy as
  // different, whatever its value, so the proof needs no datapath.
  always_ff @(posedge clk) begin
    if (changed_load != upper_load) begin
      upper_taint <= 1'b1;
    end else if (upper_load != 2'd0) begin
      upper_taint <= 1'b0;
    end
  end

  assign upper_differs = VALUE_COMPARE ? upper_copy != dut.upper_q : upper_taint;

  // Each pair sum enters the sum line in every cycle, the combined word
  // follows the selected sum, and the word maximum the combined word.
  logic [3:0] sum_taint;
  logic       combine_taint;
  logic       combined_taint;
  logic       word_max_taint;

  assign combine_taint = dut.combine_mirror ? sum_taint[3] : sum_taint[2];

  always_ff @(posedge clk) begin
    sum_taint      <= {sum_taint[2:0], upper_differs};
    combined_taint <= combine_taint;
    word_max_taint <= combined_taint;
  end

  // --------------------------------------------------------------------------
  // Band low bound
  // --------------------------------------------------------------------------

  logic [7:0] band_low_copy;
  logic       band_low_differs;

  always_ff @(posedge clk) begin
    if (CHANGE == BAND_LOW) begin
      if (!dut.launch) begin
        band_low_copy <= band_low;
      end
    end else if (dut.launch) begin
      band_low_copy <= CHANGE == BAND_LOW_BIT ? band_low ^ 8'd1 : band_low;
    end
  end

  assign band_low_differs = band_low_copy != dut.band_low_q;

  // Inside the rotator the bound is read at a band pass's start, in its
  // setup and by its issue. band_width leaves as a port and is compared in
  // every cycle (BAND_WIDTH_READ 0), while busy (1) or only in the divide
  // state, where the correlator reads it (2).
  logic band_low_read;
  logic band_width_read;

  assign band_low_read   = BAND_LOW_INSIDE
                        && (dut.band_begin || dut.state == STATE_SETUP
                            || (dut.band_pass && dut.state == STATE_ISSUE));
  assign band_width_read = BAND_WIDTH_READ == 0
                        || (BAND_WIDTH_READ == 1 && busy)
                        || (BAND_WIDTH_READ == 2 && dut.state == STATE_DIVIDE);

  // --------------------------------------------------------------------------
  // Same power-up state
  // --------------------------------------------------------------------------

  always_comb begin
    if (initial_cycle) begin
      assume (upper_copy == dut.upper_q);
      assume (band_low_copy == dut.band_low_q);
      assume (!upper_taint && sum_taint == '0 && !combined_taint && !word_max_taint);
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  always_comb begin
    if (!initial_cycle) begin
      if (CHANGE == UPPER_HOLD || CHANGE == UPPER_EARLY || CHANGE == TURNED_EARLY) begin
        // multiplier 0 takes the pair difference
        if ((dut.split_pass && valid[4]) || (dut.inverse_pass && valid[7])) begin
          assert (!upper_differs);
        end

        // bank writes and their clip
        if (dut.write_next) begin
          assert (!combine_taint);
        end

        // inverse split block maximum
        if (dut.word_max_valid) begin
          assert (!word_max_taint);
        end
      end

      if (CHANGE == BAND_LOW || CHANGE == BAND_LOW_BIT) begin
        if (band_low_read || band_width_read) begin
          assert (!band_low_differs);
        end
      end
    end
  end

endmodule
