// ============================================================================
// dcc_capture.sv    Sample ring, window cut and window load
// ============================================================================

module dcc_capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [13:0] adc_data,
  input  logic        adc_valid,

  input  logic        arm,
  input  logic [15:0] arm_start,
  input  logic        parked,
  input  logic        disarm,
  output logic        window_complete,
  output logic        skip,
  output logic        held,
  output logic  [8:0] window_word,

  input  logic        load_start,
  output logic        load_done,
  output logic [15:0] input_max,
  input  logic        correlation_done,

  output logic [31:0] drop_count,
  output logic [15:0] skip_count,
  input  logic        clear_drop,
  input  logic        clear_skip,

  output logic        capture_en,
  output logic        capture_we,
  output logic  [3:0] capture_mask,
  output logic  [8:0] capture_addr,
  output logic [31:0] capture_wdata,
  input  logic [31:0] capture_rdata,

  output logic        fft0_en,
  output logic        fft0_we,
  output logic  [3:0] fft0_mask,
  output logic  [7:0] fft0_addr,
  output logic [31:0] fft0_wdata,

  output logic        fft1_en,
  output logic        fft1_we,
  output logic  [3:0] fft1_mask,
  output logic  [7:0] fft1_addr,
  output logic [31:0] fft1_wdata
);

  localparam logic [15:0] SPAN_LAST   = 16'd534;
  localparam logic  [8:0] LOAD_OFFSET = 9'd6;

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------

  logic [15:0] sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (adc_valid) begin
      sample_count <= sample_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Window start and skip rule
  // --------------------------------------------------------------------------

  logic        armed;
  logic [15:0] armed_start;
  logic        capturing;
  logic [15:0] capture_end;
  logic        arm_taken;
  logic [15:0] arm_lateness;
  logic        arm_late;
  logic        watching;
  logic [15:0] watch_start;
  logic        start_hit;
  logic        ring_busy;
  logic        start_skip;
  logic        start_take;
  logic        end_hit;

  // A start whose sample has already arrived (up to half the count range
  // back) is late. A start equal to the count is the next sample, not late.
  assign arm_taken    = arm && !disarm;
  assign arm_lateness = sample_count - arm_start;
  assign arm_late     = arm_taken && arm_lateness != 16'd0 && !arm_lateness[15];
  assign watching     = arm_taken ? !arm_late : armed && !disarm;
  assign watch_start  = arm_taken ? arm_start : armed_start;
  assign start_hit    = adc_valid && watching && sample_count == watch_start;
  assign ring_busy    = held || capturing || parked;
  assign start_skip   = start_hit && ring_busy;
  assign start_take   = start_hit && !ring_busy;
  assign end_hit      = adc_valid && capturing && sample_count == capture_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      armed_start <= '0;
      capturing   <= 1'b0;
      capture_end <= '0;
      window_word <= '0;
      skip        <= 1'b0;
    end else begin
      if (disarm) begin
        armed <= 1'b0;
      end else if (arm) begin
        armed       <= !arm_late && !start_hit;
        armed_start <= arm_start;
      end else if (start_hit) begin
        armed <= 1'b0;
      end

      if (disarm) begin
        capturing <= 1'b0;
      end else if (start_take) begin
        capturing   <= 1'b1;
        capture_end <= sample_count + SPAN_LAST;
        window_word <= sample_count[9:1];
      end else if (end_hit) begin
        capturing <= 1'b0;
      end

      skip <= arm_late || start_skip;
    end
  end

  // --------------------------------------------------------------------------
  // Hold and release
  // --------------------------------------------------------------------------

  logic correlation_seen;
  logic load_seen;
  logic release_hold;

  assign release_hold = held && (correlation_seen || correlation_done) && (load_seen || load_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held             <= 1'b0;
      window_complete  <= 1'b0;
      correlation_seen <= 1'b0;
      load_seen        <= 1'b0;
    end else begin
      window_complete <= end_hit && !disarm;

      if (disarm) begin
        held <= 1'b0;
      end else if (end_hit) begin
        held <= 1'b1;
      end else if (release_hold) begin
        held <= 1'b0;
      end

      if (disarm || release_hold) begin
        correlation_seen <= 1'b0;
        load_seen        <= 1'b0;
      end else if (held) begin
        correlation_seen <= correlation_seen || correlation_done;
        load_seen        <= load_seen || load_done;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drop and skip counters
  // --------------------------------------------------------------------------

  logic dropped;

  assign dropped = adc_valid && held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      skip_count <= '0;
    end else begin
      if (clear_drop) begin
        drop_count <= 32'(dropped);
      end else if (dropped && drop_count != '1) begin
        drop_count <= drop_count + 32'd1;
      end

      if (clear_skip) begin
        skip_count <= 16'(skip);
      end else if (skip && skip_count != '1) begin
        skip_count <= skip_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window load reads
  // --------------------------------------------------------------------------

  logic       loading;
  logic [7:0] load_index;
  logic [8:0] load_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading    <= 1'b0;
      load_index <= '0;
      load_word  <= '0;
    end else if (disarm) begin
      loading <= 1'b0;
    end else if (load_start) begin
      loading    <= 1'b1;
      load_index <= '0;
      load_word  <= window_word + LOAD_OFFSET;
    end else if (loading) begin
      loading    <= load_index != 8'd255;
      load_index <= load_index + 8'd1;
      load_word  <= load_word + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Capture memory requests
  // --------------------------------------------------------------------------

  logic        write_sample;
  logic        load_read;
  logic [15:0] sample_wide;

  assign write_sample = adc_valid && !held;
  assign load_read    = loading && !disarm;
  assign sample_wide  = 16'($signed(adc_data));

  // Sample writes and load reads never meet, because a load runs only while
  // the ring is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_en    <= 1'b0;
      capture_we    <= 1'b0;
      capture_mask  <= '0;
      capture_addr  <= '0;
      capture_wdata <= '0;
    end else begin
      capture_en    <= write_sample || load_read;
      capture_we    <= write_sample;
      capture_mask  <= !write_sample ? 4'b0000 : sample_count[0] ? 4'b1100 : 4'b0011;
      capture_addr  <= write_sample ? sample_count[9:1] : load_read ? load_word : 9'd0;
      capture_wdata <= write_sample ? {sample_wide, sample_wide} : 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Window load writes
  // --------------------------------------------------------------------------

  logic [2:0] load_pending;
  logic       arrival;
  logic [7:0] arrival_index;
  logic [7:0] arrival_point;
  logic       arrival_bank;
  logic [7:0] arrival_word;

  assign arrival = load_pending[2];

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_reverse
    assign arrival_point[bit_index] = arrival_index[7 - bit_index];
  end

  dcc_fft_address u_point_address (
    .point (arrival_point),
    .frame (1'b0),
    .bank  (arrival_bank),
    .word  (arrival_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending  <= '0;
      arrival_index <= '0;
    end else begin
      load_pending <= disarm ? 3'b000 : {load_pending[1:0], capture_en && !capture_we};

      if (load_start) begin
        arrival_index <= '0;
      end else if (arrival) begin
        arrival_index <= arrival_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft0_en    <= 1'b0;
      fft0_we    <= 1'b0;
      fft0_mask  <= '0;
      fft0_addr  <= '0;
      fft0_wdata <= '0;
      fft1_en    <= 1'b0;
      fft1_we    <= 1'b0;
      fft1_mask  <= '0;
      fft1_addr  <= '0;
      fft1_wdata <= '0;
    end else begin
      fft0_en    <= arrival && !arrival_bank;
      fft0_we    <= arrival && !arrival_bank;
      fft0_mask  <= {4{arrival && !arrival_bank}};
      fft0_addr  <= arrival && !arrival_bank ? arrival_word : 8'd0;
      fft0_wdata <= arrival && !arrival_bank ? capture_rdata : 32'd0;
      fft1_en    <= arrival && arrival_bank;
      fft1_we    <= arrival && arrival_bank;
      fft1_mask  <= {4{arrival && arrival_bank}};
      fft1_addr  <= arrival && arrival_bank ? arrival_word : 8'd0;
      fft1_wdata <= arrival && arrival_bank ? capture_rdata : 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Block maximum
  // --------------------------------------------------------------------------

  logic [15:0] magnitude_real;
  logic [15:0] magnitude_imag;
  logic [15:0] point_magnitude;
  logic        magnitude_valid;
  logic        magnitude_last;
  logic        point_valid;
  logic        point_last;

  // The negation wraps -32768 to 16'h8000, which reads correctly unsigned.
  always_ff @(posedge clk) begin
    magnitude_real  <= capture_rdata[15] ? -capture_rdata[15:0] : capture_rdata[15:0];
    magnitude_imag  <= capture_rdata[31] ? -capture_rdata[31:16] : capture_rdata[31:16];
    point_magnitude <= magnitude_real > magnitude_imag ? magnitude_real : magnitude_imag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_last  <= 1'b0;
      point_valid     <= 1'b0;
      point_last      <= 1'b0;
      input_max       <= '0;
      load_done       <= 1'b0;
    end else begin
      magnitude_valid <= arrival;
      magnitude_last  <= arrival && arrival_index == 8'd255;
      point_valid     <= magnitude_valid;
      point_last      <= magnitude_last;
      load_done       <= point_last;

      if (load_start) begin
        input_max <= '0;
      end else if (point_valid && point_magnitude > input_max) begin
        input_max <= point_magnitude;
      end
    end
  end

  // Load reads share port 0 with the sample writes. The check waits for the
  // reset, because the sequencer's flops hold their power-up values until its
  // first edge.
  /* verilator lint_off SYNCASYNCNET */
  load_while_held : assert property (@(posedge clk) disable iff (!rst_n)
    load_start && !disarm |-> held && !loading)
    else $error("dcc_capture: window load started while the ring is free");
  /* verilator lint_on SYNCASYNCNET */

endmodule
