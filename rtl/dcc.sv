// ============================================================================
// dcc.sv    Wenatchee-DCC interferogram correction engine
// ============================================================================

module dcc #(
  parameter int LANES = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [13:0] adc_data,
  input  logic        adc_valid,

  output logic [63:0] spec_tdata,
  output logic        spec_tvalid,
  output logic        spec_tlast,
  input  logic        spec_tready,

  output logic [23:0] est_timing,
  output logic [23:0] est_phase,
  output logic [23:0] est_drift,
  output logic        est_valid,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  // resets and crossing
  logic        core_reset_n;
  logic        ring_reset_n;
  logic        core_in_reset;
  logic        ring_in_reset;
  logic        ring_request;
  logic        core_request;
  logic        ring_write;
  logic [7:0]  ring_address;
  logic [31:0] ring_write_data;
  logic        core_acknowledge;
  logic        ring_acknowledge;
  logic [31:0] core_read_data;

  // gated clocks
  logic        fft_clk;
  logic        rotator_clk;
  logic        tracker_clk;
  logic        average_clk;
  logic        fft_clock_enable;
  logic        rotator_clock_enable;
  logic        tracker_clock_enable;
  logic        average_clock_enable;

  // input stage
  logic [13:0] adc_data_q;
  logic        adc_valid_q;

  // configuration and status
  logic        enable;
  logic [15:0] window_start0;
  logic [15:0] period;
  logic [3:0]  average_shift;
  logic [7:0]  band_low;
  logic [7:0]  band_high;
  logic [15:0] gain_tt;
  logic [15:0] gain_rt;
  logic [15:0] gain_pt;
  logic [15:0] gain_pp;
  logic [15:0] coupling;
  logic [15:0] burst_period;
  logic [3:0]  burst_average_shift;
  logic [7:0]  burst_band_low;
  logic [7:0]  burst_band_high;
  logic [15:0] burst_gain_tt;
  logic [15:0] burst_gain_rt;
  logic [15:0] burst_gain_pt;
  logic [15:0] burst_gain_pp;
  logic [15:0] burst_coupling;
  logic        sequencer_busy;
  logic        parked;
  logic        saturated;
  logic        lost_lock_tie;
  logic        round_tie;
  logic [15:0] skip_count;
  logic [31:0] drop_count;
  logic [15:0] recursion_cycles;
  logic        clear_skip;
  logic        clear_drop;
  logic        clear_recursion_cycles;

  // schedule
  logic        arm;
  logic [15:0] arm_start;
  logic        disarm;
  logic        window_complete;
  logic        skip;
  logic        load_start;
  logic        load_done;
  logic        span_released;
  logic        correlator_start;
  logic        correlation_done;
  logic        fft_start;
  logic        fft_inverse;
  logic        fft_done;
  logic        fft_busy;
  logic        rotator_start;
  logic [1:0]  rotator_command;
  logic        rotator_done;
  logic        rotator_busy;
  logic        tracker_init;
  logic        tracker_update;
  logic        tracker_predict;
  logic        tracker_done;
  logic        tracker_busy;
  logic        start_accumulate;
  logic        accumulate_done;
  logic        start_template;
  logic        template_done;
  logic        average_busy;
  logic        spectrum_start;
  logic        frame_in_flight;
  logic        first;

  // data between units
  logic [8:0]  window_word;
  logic [15:0] capture_input_max;
  logic [15:0] fft_input_max;
  logic [15:0] offset;
  logic [4:0]  fft_exponent;
  logic [15:0] fft_output_max;
  logic        fft_saturated;
  logic [23:0] phase_error;
  logic [5:0]  rotator_exponent;
  logic        rotator_saturated;
  logic [15:0] inverse_max;
  logic        bin_valid;
  logic [7:0]  bin_index;
  logic [15:0] bin_re;
  logic [15:0] bin_im;
  logic [4:0]  pa;
  logic [31:0] average_max;
  logic        average_saturated;
  logic [15:0] window_start;
  logic [23:0] delay;
  logic [23:0] phase_track;

  // outputs with no load in this revision
  /* verilator lint_off UNUSEDSIGNAL */
  logic        capture_held;
  logic        correlator_busy;
  logic        correlator_lost_lock;
  logic        status_clear;
  logic        round_tie_high;
  logic        lost_lock_tie_high;
  logic [31:0] template_port0_rdata;
  logic [31:0] fft0_port0_rdata;
  logic [31:0] fft1_port0_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // capture memory clients
  logic        capture_en;
  logic        capture_we;
  logic [3:0]  capture_mask;
  logic [8:0]  capture_addr;
  logic [31:0] capture_wdata;
  logic [31:0] capture_rdata;
  logic        capture_rd_en;
  logic [8:0]  capture_rd_addr;
  logic [31:0] capture_rd_data;

  // template memory clients
  logic        template_we;
  logic [7:0]  template_addr;
  logic [31:0] template_wdata;
  logic        template_rd_en;
  logic [7:0]  template_rd_addr;
  logic [31:0] template_rd_data;

  // FFT bank clients, port 0
  logic        capture_fft0_en;
  logic        capture_fft0_we;
  logic [3:0]  capture_fft0_mask;
  logic [7:0]  capture_fft0_addr;
  logic [31:0] capture_fft0_wdata;
  logic        capture_fft1_en;
  logic        capture_fft1_we;
  logic [3:0]  capture_fft1_mask;
  logic [7:0]  capture_fft1_addr;
  logic [31:0] capture_fft1_wdata;
  logic        fft_fft0_en;
  logic        fft_fft0_we;
  logic [3:0]  fft_fft0_mask;
  logic [7:0]  fft_fft0_addr;
  logic [31:0] fft_fft0_wdata;
  logic        fft_fft1_en;
  logic        fft_fft1_we;
  logic [3:0]  fft_fft1_mask;
  logic [7:0]  fft_fft1_addr;
  logic [31:0] fft_fft1_wdata;
  logic        rotator_fft0_en;
  logic        rotator_fft0_we;
  logic [3:0]  rotator_fft0_mask;
  logic [7:0]  rotator_fft0_addr;
  logic [31:0] rotator_fft0_wdata;
  logic        rotator_fft1_en;
  logic        rotator_fft1_we;
  logic [3:0]  rotator_fft1_mask;
  logic [7:0]  rotator_fft1_addr;
  logic [31:0] rotator_fft1_wdata;

  // FFT bank clients, port 1
  logic        fft_fft0_rd_en;
  logic [7:0]  fft_fft0_rd_addr;
  logic        fft_fft1_rd_en;
  logic [7:0]  fft_fft1_rd_addr;
  logic        rotator_fft0_rd_en;
  logic [7:0]  rotator_fft0_rd_addr;
  logic        rotator_fft1_rd_en;
  logic [7:0]  rotator_fft1_rd_addr;
  logic        average_fft0_rd_en;
  logic [7:0]  average_fft0_rd_addr;
  logic        average_fft1_rd_en;
  logic [7:0]  average_fft1_rd_addr;
  logic [31:0] fft0_rd_data;
  logic [31:0] fft1_rd_data;

  // average memory clients
  logic        average_avg_we;
  logic [7:0]  average_avg_addr;
  logic [31:0] average_avg_re_wdata;
  logic [31:0] average_avg_im_wdata;
  logic        spectrum_avg_en;
  logic [7:0]  spectrum_avg_addr;
  logic [31:0] avg_re_rdata;
  logic [31:0] avg_im_rdata;
  logic        average_avg_rd_en;
  logic [7:0]  average_avg_rd_addr;
  logic        rotator_avg_rd_en;
  logic [7:0]  rotator_avg_rd_addr;
  logic [31:0] avg_re_rd_data;
  logic [31:0] avg_im_rd_data;

  // table memory clients
  logic        registers_table_en;
  logic        registers_table_we;
  logic [3:0]  registers_table_mask;
  logic [7:0]  registers_table_addr;
  logic [31:0] registers_table_wdata;
  logic        rotator_table_en;
  logic        rotator_table_we;
  logic [3:0]  rotator_table_mask;
  logic [7:0]  rotator_table_addr;
  logic [31:0] rotator_table_wdata;
  logic [31:0] table_rdata;
  logic        fft_table_rd_en;
  logic [7:0]  fft_table_rd_addr;
  logic        rotator_table_rd_en;
  logic [7:0]  rotator_table_rd_addr;
  logic [31:0] table_rd_data;

  // --------------------------------------------------------------------------
  // Resets and ring crossing
  // --------------------------------------------------------------------------

  dcc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_reset_n)
  );

  dcc_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (ring_reset_n)
  );

  dcc_reset_bridge u_core_reset_bridge (
    .clk             (ring_clk),
    .source_rst_n    (core_reset_n),
    .source_in_reset (core_in_reset)
  );

  dcc_reset_bridge u_ring_reset_bridge (
    .clk             (core_clk),
    .source_rst_n    (ring_reset_n),
    .source_in_reset (ring_in_reset)
  );

  // The handshake synchronizers are not reset. After its own reset each side
  // waits for the other's level to be low before it acts on it.
  dcc_sync #(.WIDTH(1)) u_request_sync (
    .clk      (core_clk),
    .data_in  (ring_request),
    .data_out (core_request)
  );

  dcc_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (core_acknowledge),
    .data_out (ring_acknowledge)
  );

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  dcc_clock_gate u_fft_clock_gate (
    .clk         (core_clk),
    .enable      (fft_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (fft_clk)
  );

  dcc_clock_gate u_rotator_clock_gate (
    .clk         (core_clk),
    .enable      (rotator_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (rotator_clk)
  );

  dcc_clock_gate u_tracker_clock_gate (
    .clk         (core_clk),
    .enable      (tracker_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (tracker_clk)
  );

  dcc_clock_gate u_average_clock_gate (
    .clk         (core_clk),
    .enable      (average_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (average_clk)
  );

  // --------------------------------------------------------------------------
  // Tie cells for the next revision
  // --------------------------------------------------------------------------

  // Both cells stay through synthesis. Their LO outputs hold the template
  // rounding input and the reserved lost-lock status bit at zero.
  sky130_fd_sc_hd__conb_1 u_round_tie (
    .HI (round_tie_high),
    .LO (round_tie)
  );

  sky130_fd_sc_hd__conb_1 u_lost_lock_tie (
    .HI (lost_lock_tie_high),
    .LO (lost_lock_tie)
  );

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      adc_valid_q <= 1'b0;
    end else begin
      adc_valid_q <= adc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    adc_data_q <= adc_data;
  end

  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  dcc_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_in_reset  (core_in_reset),
    .request        (ring_request),
    .write          (ring_write),
    .address        (ring_address),
    .write_data     (ring_write_data),
    .acknowledge    (ring_acknowledge),
    .read_data      (core_read_data)
  );

  assign saturated = fft_saturated | rotator_saturated | average_saturated;

  dcc_registers u_registers (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .ring_in_reset          (ring_in_reset),
    .request                (core_request),
    .write                  (ring_write),
    .address                (ring_address),
    .write_data             (ring_write_data),
    .acknowledge            (core_acknowledge),
    .read_data              (core_read_data),
    .enable                 (enable),
    .window_start           (window_start0),
    .burst_period           (period),
    .average_shift          (average_shift),
    .band_low               (band_low),
    .band_high              (band_high),
    .gain_tt                (gain_tt),
    .gain_rt                (gain_rt),
    .gain_pp                (gain_pp),
    .gain_pt                (gain_pt),
    .coupling               (coupling),
    .busy                   (sequencer_busy),
    .parked                 (parked),
    .saturated              (saturated),
    .lost_lock              (lost_lock_tie),
    .skip_count             (skip_count),
    .drop_count             (drop_count),
    .recursion_cycles       (recursion_cycles),
    .clear_skip             (clear_skip),
    .clear_drop             (clear_drop),
    .clear_recursion_cycles (clear_recursion_cycles),
    .status_clear           (status_clear),
    .table_en               (registers_table_en),
    .table_we               (registers_table_we),
    .table_mask             (registers_table_mask),
    .table_addr             (registers_table_addr),
    .table_wdata            (registers_table_wdata),
    .table_rdata            (table_rdata)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  dcc_sequencer u_sequencer (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .enable                 (enable),
    .period                 (period),
    .average_shift          (average_shift),
    .band_low               (band_low),
    .band_high              (band_high),
    .gain_tt                (gain_tt),
    .gain_rt                (gain_rt),
    .gain_pt                (gain_pt),
    .gain_pp                (gain_pp),
    .coupling               (coupling),
    .burst_period           (burst_period),
    .burst_average_shift    (burst_average_shift),
    .burst_band_low         (burst_band_low),
    .burst_band_high        (burst_band_high),
    .burst_gain_tt          (burst_gain_tt),
    .burst_gain_rt          (burst_gain_rt),
    .burst_gain_pt          (burst_gain_pt),
    .burst_gain_pp          (burst_gain_pp),
    .burst_coupling         (burst_coupling),
    .window_complete        (window_complete),
    .skip                   (skip),
    .load_done              (load_done),
    .correlation_done       (correlation_done),
    .fft_done               (fft_done),
    .fft_busy               (fft_busy),
    .rotator_done           (rotator_done),
    .rotator_busy           (rotator_busy),
    .tracker_done           (tracker_done),
    .tracker_busy           (tracker_busy),
    .window_start           (window_start),
    .accumulate_done        (accumulate_done),
    .template_done          (template_done),
    .average_busy           (average_busy),
    .frame_in_flight        (frame_in_flight),
    .arm                    (arm),
    .arm_start              (arm_start),
    .disarm                 (disarm),
    .load_start             (load_start),
    .span_released          (span_released),
    .correlator_start       (correlator_start),
    .fft_start              (fft_start),
    .fft_inverse            (fft_inverse),
    .rotator_start          (rotator_start),
    .rotator_command        (rotator_command),
    .tracker_init           (tracker_init),
    .tracker_update         (tracker_update),
    .tracker_predict        (tracker_predict),
    .start_accumulate       (start_accumulate),
    .start_template         (start_template),
    .spectrum_start         (spectrum_start),
    .first                  (first),
    .parked                 (parked),
    .busy                   (sequencer_busy),
    .clear_recursion_cycles (clear_recursion_cycles),
    .recursion_cycles_max   (recursion_cycles),
    .fft_clock_enable       (fft_clock_enable),
    .rotator_clock_enable   (rotator_clock_enable),
    .tracker_clock_enable   (tracker_clock_enable),
    .average_clock_enable   (average_clock_enable)
  );

  // --------------------------------------------------------------------------
  // Capture and correlator
  // --------------------------------------------------------------------------

  dcc_capture u_capture (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .adc_data         (adc_data_q),
    .adc_valid        (adc_valid_q),
    .arm              (arm),
    .arm_start        (arm_start),
    .parked           (parked),
    .disarm           (disarm),
    .window_complete  (window_complete),
    .skip             (skip),
    .held             (capture_held),
    .window_word      (window_word),
    .load_start       (load_start),
    .load_done        (load_done),
    .input_max        (capture_input_max),
    .correlation_done (span_released),
    .drop_count       (drop_count),
    .skip_count       (skip_count),
    .clear_drop       (clear_drop),
    .clear_skip       (clear_skip),
    .capture_en       (capture_en),
    .capture_we       (capture_we),
    .capture_mask     (capture_mask),
    .capture_addr     (capture_addr),
    .capture_wdata    (capture_wdata),
    .capture_rdata    (capture_rdata),
    .fft0_en          (capture_fft0_en),
    .fft0_we          (capture_fft0_we),
    .fft0_mask        (capture_fft0_mask),
    .fft0_addr        (capture_fft0_addr),
    .fft0_wdata       (capture_fft0_wdata),
    .fft1_en          (capture_fft1_en),
    .fft1_we          (capture_fft1_we),
    .fft1_mask        (capture_fft1_mask),
    .fft1_addr        (capture_fft1_addr),
    .fft1_wdata       (capture_fft1_wdata)
  );

  dcc_correlator #(.LANES(LANES)) u_correlator (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_mode        (scan_mode),
    .start            (correlator_start),
    .span_word        (window_word),
    .done             (correlation_done),
    .busy             (correlator_busy),
    .offset           (offset),
    .lost_lock        (correlator_lost_lock),
    .capture_rd_en    (capture_rd_en),
    .capture_rd_addr  (capture_rd_addr),
    .capture_rd_data  (capture_rd_data),
    .template_rd_en   (template_rd_en),
    .template_rd_addr (template_rd_addr),
    .template_rd_data (template_rd_data)
  );

  // --------------------------------------------------------------------------
  // Transform and rotator
  // --------------------------------------------------------------------------

  assign fft_input_max = fft_inverse ? inverse_max : capture_input_max;

  dcc_fft u_fft (
    .clk           (fft_clk),
    .rst_n         (core_reset_n),
    .start         (fft_start),
    .inverse       (fft_inverse),
    .input_max     (fft_input_max),
    .done          (fft_done),
    .busy          (fft_busy),
    .exponent      (fft_exponent),
    .output_max    (fft_output_max),
    .saturated     (fft_saturated),
    .fft0_en       (fft_fft0_en),
    .fft0_we       (fft_fft0_we),
    .fft0_mask     (fft_fft0_mask),
    .fft0_addr     (fft_fft0_addr),
    .fft0_wdata    (fft_fft0_wdata),
    .fft0_rd_en    (fft_fft0_rd_en),
    .fft0_rd_addr  (fft_fft0_rd_addr),
    .fft0_rd_data  (fft0_rd_data),
    .fft1_en       (fft_fft1_en),
    .fft1_we       (fft_fft1_we),
    .fft1_mask     (fft_fft1_mask),
    .fft1_addr     (fft_fft1_addr),
    .fft1_wdata    (fft_fft1_wdata),
    .fft1_rd_en    (fft_fft1_rd_en),
    .fft1_rd_addr  (fft_fft1_rd_addr),
    .fft1_rd_data  (fft1_rd_data),
    .table_rd_en   (fft_table_rd_en),
    .table_rd_addr (fft_table_rd_addr),
    .table_rd_data (table_rd_data)
  );

  dcc_rotator u_rotator (
    .clk              (rotator_clk),
    .rst_n            (core_reset_n),
    .start            (rotator_start),
    .command          (rotator_command),
    .first            (first),
    .offset           (offset),
    .band_low         (burst_band_low),
    .band_high        (burst_band_high),
    .fft_exponent     (fft_exponent),
    .fft_max          (fft_output_max),
    .delay            (delay),
    .phase_track      (phase_track),
    .average_shift_pa (pa),
    .average_max      (average_max),
    .done             (rotator_done),
    .busy             (rotator_busy),
    .phase_error      (phase_error),
    .exponent         (rotator_exponent),
    .saturated        (rotator_saturated),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_re           (bin_re),
    .bin_im           (bin_im),
    .inverse_max      (inverse_max),
    .fft0_en          (rotator_fft0_en),
    .fft0_we          (rotator_fft0_we),
    .fft0_mask        (rotator_fft0_mask),
    .fft0_addr        (rotator_fft0_addr),
    .fft0_wdata       (rotator_fft0_wdata),
    .fft1_en          (rotator_fft1_en),
    .fft1_we          (rotator_fft1_we),
    .fft1_mask        (rotator_fft1_mask),
    .fft1_addr        (rotator_fft1_addr),
    .fft1_wdata       (rotator_fft1_wdata),
    .fft0_rd_en       (rotator_fft0_rd_en),
    .fft0_rd_addr     (rotator_fft0_rd_addr),
    .fft0_rd_data     (fft0_rd_data),
    .fft1_rd_en       (rotator_fft1_rd_en),
    .fft1_rd_addr     (rotator_fft1_rd_addr),
    .fft1_rd_data     (fft1_rd_data),
    .table_en         (rotator_table_en),
    .table_we         (rotator_table_we),
    .table_mask       (rotator_table_mask),
    .table_addr       (rotator_table_addr),
    .table_wdata      (rotator_table_wdata),
    .table_rdata      (table_rdata),
    .table_rd_en      (rotator_table_rd_en),
    .table_rd_addr    (rotator_table_rd_addr),
    .table_rd_data    (table_rd_data),
    .avg_rd_en        (rotator_avg_rd_en),
    .avg_rd_addr      (rotator_avg_rd_addr),
    .avg_re_rd_data   (avg_re_rd_data),
    .avg_im_rd_data   (avg_im_rd_data)
  );

  // --------------------------------------------------------------------------
  // Tracker, average and spectrum port
  // --------------------------------------------------------------------------

  dcc_tracker u_tracker (
    .clk           (tracker_clk),
    .rst_n         (core_reset_n),
    .init          (tracker_init),
    .window_start0 (window_start0),
    .update        (tracker_update),
    .offset        (offset),
    .phase_error   (phase_error),
    .first         (first),
    .predict       (tracker_predict),
    .period        (burst_period),
    .gain_tt       (burst_gain_tt),
    .gain_rt       (burst_gain_rt),
    .gain_pt       (burst_gain_pt),
    .gain_pp       (burst_gain_pp),
    .coupling      (burst_coupling),
    .done          (tracker_done),
    .busy          (tracker_busy),
    .est_timing    (est_timing),
    .est_phase     (est_phase),
    .est_drift     (est_drift),
    .est_valid     (est_valid),
    .window_start  (window_start),
    .delay         (delay),
    .phase_track   (phase_track)
  );

  dcc_average u_average (
    .clk              (average_clk),
    .rst_n            (core_reset_n),
    .start_accumulate (start_accumulate),
    .first            (first),
    .shift            (burst_average_shift),
    .exponent         (rotator_exponent),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_re           (bin_re),
    .bin_im           (bin_im),
    .accumulate_done  (accumulate_done),
    .saturated        (average_saturated),
    .pa               (pa),
    .average_max      (average_max),
    .start_template   (start_template),
    .round_enable     (round_tie),
    .template_done    (template_done),
    .busy             (average_busy),
    .avg_we           (average_avg_we),
    .avg_addr         (average_avg_addr),
    .avg_re_wdata     (average_avg_re_wdata),
    .avg_im_wdata     (average_avg_im_wdata),
    .avg_rd_en        (average_avg_rd_en),
    .avg_rd_addr      (average_avg_rd_addr),
    .avg_re_rd_data   (avg_re_rd_data),
    .avg_im_rd_data   (avg_im_rd_data),
    .fft0_rd_en       (average_fft0_rd_en),
    .fft0_rd_addr     (average_fft0_rd_addr),
    .fft1_rd_en       (average_fft1_rd_en),
    .fft1_rd_addr     (average_fft1_rd_addr),
    .fft0_rd_data     (fft0_rd_data),
    .fft1_rd_data     (fft1_rd_data),
    .template_we      (template_we),
    .template_addr    (template_addr),
    .template_wdata   (template_wdata)
  );

  dcc_spectrum_out u_spectrum_out (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .start           (spectrum_start),
    .frame_in_flight (frame_in_flight),
    .spec_tdata      (spec_tdata),
    .spec_tvalid     (spec_tvalid),
    .spec_tlast      (spec_tlast),
    .spec_tready     (spec_tready),
    .avg_en          (spectrum_avg_en),
    .avg_addr        (spectrum_avg_addr),
    .avg_re_rdata    (avg_re_rdata),
    .avg_im_rdata    (avg_im_rdata)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  dcc_sram_512x32 #(.CLIENTS0(1), .CLIENTS1(1)) u_capture_ram (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .port0_en    (capture_en),
    .port0_we    (capture_we),
    .port0_mask  (capture_mask),
    .port0_addr  (capture_addr),
    .port0_wdata (capture_wdata),
    .port0_rdata (capture_rdata),
    .port1_en    (capture_rd_en),
    .port1_addr  (capture_rd_addr),
    .port1_rdata (capture_rd_data)
  );

  dcc_sram_256x32 #(.CLIENTS0(1), .CLIENTS1(1)) u_template_ram (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .port0_en    (template_we),
    .port0_we    (template_we),
    .port0_mask  ({4{template_we}}),
    .port0_addr  (template_addr),
    .port0_wdata (template_wdata),
    .port0_rdata (template_port0_rdata),
    .port1_en    (template_rd_en),
    .port1_addr  (template_rd_addr),
    .port1_rdata (template_rd_data)
  );

  // clients: window load, butterfly, split and inverse split writes
  // readers: butterfly, split and rotate, template write
  dcc_sram_256x32 #(.CLIENTS0(3), .CLIENTS1(3)) u_fft0_ram (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .port0_en    ({rotator_fft0_en, fft_fft0_en, capture_fft0_en}),
    .port0_we    ({rotator_fft0_we, fft_fft0_we, capture_fft0_we}),
    .port0_mask  ({rotator_fft0_mask, fft_fft0_mask, capture_fft0_mask}),
    .port0_addr  ({rotator_fft0_addr, fft_fft0_addr, capture_fft0_addr}),
    .port0_wdata ({rotator_fft0_wdata, fft_fft0_wdata, capture_fft0_wdata}),
    .port0_rdata (fft0_port0_rdata),
    .port1_en    ({average_fft0_rd_en, rotator_fft0_rd_en, fft_fft0_rd_en}),
    .port1_addr  ({average_fft0_rd_addr, rotator_fft0_rd_addr, fft_fft0_rd_addr}),
    .port1_rdata (fft0_rd_data)
  );

  dcc_sram_256x32 #(.CLIENTS0(3), .CLIENTS1(3)) u_fft1_ram (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .port0_en    ({rotator_fft1_en, fft_fft1_en, capture_fft1_en}),
    .port0_we    ({rotator_fft1_we, fft_fft1_we, capture_fft1_we}),
    .port0_mask  ({rotator_fft1_mask, fft_fft1_mask, capture_fft1_mask}),
    .port0_addr  ({rotator_fft1_addr, fft_fft1_addr, capture_fft1_addr}),
    .port0_wdata ({rotator_fft1_wdata, fft_fft1_wdata, capture_fft1_wdata}),
    .port0_rdata (fft1_port0_rdata),
    .port1_en    ({average_fft1_rd_en, rotator_fft1_rd_en, fft_fft1_rd_en}),
    .port1_addr  ({average_fft1_rd_addr, rotator_fft1_rd_addr, fft_fft1_rd_addr}),
    .port1_rdata (fft1_rd_data)
  );

  // clients: accumulate write, spectrum read
  // readers: accumulate, cross-power and inverse split
  dcc_sram_256x32 #(.CLIENTS0(2), .CLIENTS1(2)) u_avg_re_ram (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .port0_en    ({spectrum_avg_en, average_avg_we}),
    .port0_we    ({1'b0, average_avg_we}),
    .port0_mask  ({4'd0, {4{average_avg_we}}}),
    .port0_addr  ({spectrum_avg_addr, average_avg_addr}),
    .port0_wdata ({32'd0, average_avg_re_wdata}),
    .port0_rdata (avg_re_rdata),
    .port1_en    ({rotator_avg_rd_en, average_avg_rd_en}),
    .port1_addr  ({rotator_avg_rd_addr, average_avg_rd_addr}),
    .port1_rdata (avg_re_rd_data)
  );

  dcc_sram_256x32 #(.CLIENTS0(2), .CLIENTS1(2)) u_avg_im_ram (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .port0_en    ({spectrum_avg_en, average_avg_we}),
    .port0_we    ({1'b0, average_avg_we}),
    .port0_mask  ({4'd0, {4{average_avg_we}}}),
    .port0_addr  ({spectrum_avg_addr, average_avg_addr}),
    .port0_wdata ({32'd0, average_avg_im_wdata}),
    .port0_rdata (avg_im_rdata),
    .port1_en    ({rotator_avg_rd_en, average_avg_rd_en}),
    .port1_addr  ({rotator_avg_rd_addr, average_avg_rd_addr}),
    .port1_rdata (avg_im_rd_data)
  );

  // clients: ring load, rotator twiddles and rotation
  // readers: FFT twiddles, delay removal
  dcc_sram_256x32 #(.CLIENTS0(2), .CLIENTS1(2)) u_table_ram (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .port0_en    ({rotator_table_en, registers_table_en}),
    .port0_we    ({rotator_table_we, registers_table_we}),
    .port0_mask  ({rotator_table_mask, registers_table_mask}),
    .port0_addr  ({rotator_table_addr, registers_table_addr}),
    .port0_wdata ({rotator_table_wdata, registers_table_wdata}),
    .port0_rdata (table_rdata),
    .port1_en    ({rotator_table_rd_en, fft_table_rd_en}),
    .port1_addr  ({rotator_table_rd_addr, fft_table_rd_addr}),
    .port1_rdata (table_rd_data)
  );

endmodule
