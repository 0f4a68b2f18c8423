// =============================================================================
// dcc_tb_reve.sv : revision E's extra self-checking testbench of dcc
// =============================================================================

`timescale 1ns/1ps

module dcc_reve_tb;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [7:0]  RING_STATUS    = 8'h01;
  localparam logic [7:0]  STATUS         = 8'h03;
  localparam logic [7:0]  SKIP_COUNT     = 8'h04;
  localparam logic [7:0]  WINDOW_START   = 8'h07;
  localparam logic [7:0]  BURST_PERIOD   = 8'h08;
  localparam logic [7:0]  AVG_SHIFT      = 8'h09;
  localparam logic [7:0]  BAND           = 8'h0A;
  localparam logic [7:0]  GAIN_TIMING    = 8'h0B;
  localparam logic [7:0]  GAIN_PHASE     = 8'h0C;
  localparam logic [7:0]  PHASE_COUPLING = 8'h0D;
  localparam logic [7:0]  TABLE_INDEX    = 8'h0E;

  localparam int          BUSY           = 0;
  localparam int          SATURATED      = 3;
  localparam int          LOST_LOCK      = 4;
  localparam int          CORE_IN_RESET  = 0;

  localparam logic [7:0]  WRITE_HEADER   = 8'h2D;
  localparam logic [7:0]  READ_HEADER    = 8'hAD;
  localparam int          RING_DELAY     = 16;
  localparam int          PACKETS        = 1024;
  localparam int          BURST_LIMIT    = 5600;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The ring clock runs 0.28 % slow, so its phase drifts through the core
  // cycle during a run.
  real  core_period = 10.0;
  real  ring_period = 50.14;
  logic core_clk    = 1'b0;
  logic ring_clk    = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        core_rst_n    = 1'b1;
  logic        ring_rst_n    = 1'b1;
  logic [13:0] adc_data      = '0;
  logic        adc_valid     = 1'b0;
  logic [63:0] spec_tdata;
  logic        spec_tvalid;
  logic        spec_tlast;
  logic        spec_tready   = 1'b0;
  logic [23:0] est_timing;
  logic [23:0] est_phase;
  logic [23:0] est_drift;
  logic        est_valid;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  dcc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .spec_tdata     (spec_tdata),
    .spec_tvalid    (spec_tvalid),
    .spec_tlast     (spec_tlast),
    .spec_tready    (spec_tready),
    .est_timing     (est_timing),
    .est_phase      (est_phase),
    .est_drift      (est_drift),
    .est_valid      (est_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Mismatch count
  // ===========================================================================

  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 10)
      $display("MISMATCH at %0.1f ns: %s", $realtime, message);
    else if (error_count == 11)
      $display("MISMATCH: later mismatches are counted only");
  endfunction

  // ===========================================================================
  // Model vectors
  // ===========================================================================

  logic [31:0] case_run       [0:8];
  logic [39:0] case_registers [0:511];
  logic [13:0] case_samples   [0:32767];
  logic [71:0] case_estimates [0:63];
  logic [63:0] case_spectrum  [0:16383];
  string       case_folder    = "build/dcc_e/tests/cases/";
  string       case_name      = "none";

  task automatic load_case(input string name);
    string folder;
    folder = {case_folder, "reve_", name, "/"};
    $readmemh({folder, "run.hex"}, case_run);
    $readmemh({folder, "registers.hex"}, case_registers);
    $readmemh({folder, "samples.hex"}, case_samples);
    $readmemh({folder, "estimates.hex"}, case_estimates);
    $readmemh({folder, "spectrum.hex"}, case_spectrum);
    case_name = name;
    if (case_run[0] === 32'bx || case_run[0] == 0)
      fail($sformatf("vectors of run %s could not be read from %s", name, folder));
  endtask

  // ===========================================================================
  // Register ring driver and monitor
  // ===========================================================================

  typedef struct {
    logic       valid;
    logic [7:0] data;
    int         packet;
    int         index;
  } ring_byte_t;

  ring_byte_t  ring_queue [$];
  ring_byte_t  ring_driven = '{1'b0, 8'h00, -1, 0};
  ring_byte_t  ring_slots [64];
  int          ring_edge   = 0;
  int          ring_run    = 0;
  event        ring_tick;

  int          packet_count = 0;
  bit          packet_read     [PACKETS];
  int          packet_out      [PACKETS];
  logic [31:0] packet_reply    [PACKETS];

  function automatic int slot_of(input int edge_number);
    return ((edge_number % 64) + 64) % 64;
  endfunction

  // Only this testbench's whole packets pass the node, so every byte leaves
  // RING_DELAY edges after it was taken, and only the data bytes of a read
  // change on the way.
  function automatic void check_ring_output();
    ring_byte_t expected;

    if (ring_run < RING_DELAY + 3) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring output valid %b while the delay line fills after reset", ring_out_valid));
      return;
    end

    expected = ring_slots[slot_of(ring_edge - RING_DELAY)];
    if (expected.valid && expected.packet >= 0 && packet_read[expected.packet] && expected.index >= 2) begin
      if (ring_out_valid !== 1'b1)
        fail($sformatf("ring reply byte %0d of packet %0d not valid", expected.index - 2, expected.packet));
      packet_reply[expected.packet][8 * (expected.index - 2) +: 8] = ring_out_data;
    end else if (ring_out_valid !== expected.valid || (expected.valid && ring_out_data !== expected.data)) begin
      fail($sformatf("ring output %b/%02h, expected %b/%02h (packet %0d byte %0d)",
                     ring_out_valid, ring_out_data, expected.valid, expected.data,
                     expected.packet, expected.index));
    end
    if (expected.valid && expected.packet >= 0)
      packet_out[expected.packet]++;
  endfunction

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_rst_n !== 1'b1)
      ring_run = 0;
    else if (ring_run < 1000000)
      ring_run++;

    if (ring_run >= 3)
      check_ring_output();
    ring_slots[slot_of(ring_edge)] = ring_run >= 3 ? ring_driven : '{1'b0, 8'h00, -1, 0};

    // next byte, random data on idle cycles
    if (ring_queue.size() > 0)
      ring_driven = ring_queue.pop_front();
    else
      ring_driven = '{1'b0, 8'($urandom), -1, 0};
    ring_in_valid <= ring_driven.valid;
    ring_in_data  <= ring_driven.data;

    -> ring_tick;
  end

  // ---------------------------------------------------------------------------
  // Packet helpers
  // ---------------------------------------------------------------------------

  function automatic int ring_packet(input logic [7:0] header, input logic [7:0] address,
                                     input logic [31:0] data);
    int         id;
    logic [7:0] bytes [6];

    id = packet_count % PACKETS;
    packet_count++;
    bytes = '{header, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    packet_read[id]  = header == READ_HEADER;
    packet_out[id]   = 0;
    packet_reply[id] = 'x;
    for (int i = 0; i < 6; i++)
      ring_queue.push_back('{1'b1, bytes[i], id, i});
    for (int i = 0; i < 3; i++)
      ring_queue.push_back('{1'b0, 8'h00, -1, 0});
    return id;
  endfunction

  task automatic ring_wait(input int id);
    int limit;
    limit = ring_edge + ring_queue.size() + 2 * RING_DELAY + 8;
    while (packet_out[id] < 6) begin
      if (ring_edge > limit) begin
        fail($sformatf("ring packet %0d never left the node", id));
        return;
      end
      @(ring_tick);
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    int id;
    id = ring_packet(READ_HEADER, address, $urandom);
    ring_wait(id);
    data = packet_reply[id];
    if ($isunknown(data))
      fail($sformatf("read of register 0x%02h not answered", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", label, address, value, expected));
  endtask

  task automatic expect_bit(input logic [7:0] address, input int position, input logic expected, input string label);
    logic [31:0] value;
    ring_read(address, value);
    if (value[position] !== expected)
      fail($sformatf("%s: register 0x%02h bit %0d is %b (0x%08h), expected %b",
                     label, address, position, value[position], value, expected));
  endtask

  // ===========================================================================
  // Core side: samples, spectrum sink and estimate monitor
  // ===========================================================================

  int          core_edge      = 0;
  int          core_run       = 0;
  event        core_tick;

  bit          streaming      = 1'b0;
  int          stream_next    = 0;
  int          stream_end     = 0;
  int          ready_percent  = 70;

  int          est_count      = 0;
  int          est_expected   = 0;
  bit          est_previous   = 1'b0;
  logic [71:0] est_held       = '0;
  int          est_edge [64];

  int          frame_count    = 0;
  int          frame_expected = 0;
  int          beat           = 0;
  bit          ready_pending  = 1'b0;
  logic [63:0] held_tdata     = '0;
  logic        held_tlast     = 1'b0;

  function automatic void check_estimates();
    logic [71:0] value;

    value = {est_timing, est_phase, est_drift};
    if (core_run <= 3) begin
      if (est_valid !== 1'b0 || value !== '0)
        fail("estimate port not low during core reset");
      return;
    end

    if (est_valid === 1'b1) begin
      if (est_previous)
        fail("est_valid high for more than one cycle");
      if (est_count >= est_expected)
        fail($sformatf("unexpected estimate %0d in run %s", est_count, case_name));
      else if (value !== case_estimates[est_count])
        fail($sformatf("estimate %0d of %s: timing %06h phase %06h drift %06h, expected %06h %06h %06h",
                       est_count, case_name, value[71:48], value[47:24], value[23:0],
                       case_estimates[est_count][71:48], case_estimates[est_count][47:24],
                       case_estimates[est_count][23:0]));
      if (est_count < 64)
        est_edge[est_count] = core_edge;
      est_count++;
      est_held = value;
    end else begin
      if (est_valid !== 1'b0)
        fail("est_valid unknown");
      if (value !== est_held)
        fail($sformatf("estimate outputs changed to %018h without est_valid (held %018h)", value, est_held));
    end
    est_previous = est_valid === 1'b1;
  endfunction

  function automatic void check_spectrum();
    if (core_run <= 3) begin
      if (spec_tvalid !== 1'b0 || spec_tlast !== 1'b0)
        fail("spectrum port not low during core reset");
      return;
    end

    if (ready_pending && (spec_tvalid !== 1'b1 || spec_tdata !== held_tdata || spec_tlast !== held_tlast))
      fail($sformatf("spectrum beat %0d of frame %0d changed before spec_tready", beat, frame_count));
    if (spec_tvalid !== 1'b0 && spec_tvalid !== 1'b1)
      fail("spec_tvalid unknown");

    if (spec_tvalid === 1'b1 && spec_tready === 1'b1) begin
      if (beat == 0 && (frame_count >= frame_expected || est_count <= frame_count))
        fail($sformatf("frame %0d of %s unexpected or ahead of its est_valid", frame_count, case_name));
      else if (frame_count < frame_expected && spec_tdata !== case_spectrum[frame_count * 256 + beat])
        fail($sformatf("frame %0d beat %0d of %s: spec_tdata %016h, expected %016h",
                       frame_count, beat, case_name, spec_tdata, case_spectrum[frame_count * 256 + beat]));
      if ((beat == 255) != (spec_tlast === 1'b1))
        fail($sformatf("spec_tlast is %b on beat %0d of frame %0d", spec_tlast, beat, frame_count));
      if (beat == 255) begin
        beat = 0;
        frame_count++;
      end else begin
        beat++;
      end
    end

    ready_pending = spec_tvalid === 1'b1 && spec_tready !== 1'b1;
    held_tdata    = spec_tdata;
    held_tlast    = spec_tlast;
  endfunction

  always @(posedge core_clk) begin
    core_edge++;
    if (core_rst_n !== 1'b1)
      core_run = 0;
    else if (core_run < 1000000)
      core_run++;
    if (core_edge > 1) begin
      check_estimates();
      check_spectrum();
    end

    // next sample, one a cycle
    if (streaming && stream_next < stream_end) begin
      adc_valid <= 1'b1;
      adc_data  <= case_samples[stream_next];
      stream_next++;
    end else begin
      streaming = 1'b0;
      adc_valid <= 1'b0;
      adc_data  <= 14'($urandom);
    end
    spec_tready <= $urandom_range(99) < ready_percent;

    -> core_tick;
  end

  // ===========================================================================
  // Sequences
  // ===========================================================================

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic power_on_reset();
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring_cycles(3);
    #(ring_period * 0.4);
    ring_rst_n = 1'b1;
    @(core_tick);
    #(core_period * 0.5);
    core_rst_n = 1'b1;
    wait_ring_cycles(6);
    expect_bit(RING_STATUS, CORE_IN_RESET, 1'b0, "core_in_reset after the core left reset");
  endtask

  // register writes of the vectors, queued back to back at the shortest spacing
  task automatic apply_registers(input int first, input int last);
    int ids [$];

    for (int i = first; i <= last; i++)
      ids.push_back(ring_packet(WRITE_HEADER, case_registers[i][39:32], case_registers[i][31:0]));
    foreach (ids[i])
      ring_wait(ids[i]);
  endtask

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      WINDOW_START:                        return 32'h0000_FFFE;
      BURST_PERIOD, BAND, PHASE_COUPLING:  return 32'h0000_FFFF;
      AVG_SHIFT:                           return 32'h0000_000F;
      GAIN_TIMING, GAIN_PHASE:             return 32'hFFFF_FFFF;
      default:                             return 32'h0000_0000;
    endcase
  endfunction

  // configuration as written, and the table index wrapped after 256 words
  task automatic check_configuration(input int last);
    logic [7:0] address;

    for (int i = 0; i <= last; i++) begin
      address = case_registers[i][39:32];
      if (register_mask(address) != 0)
        expect_register(address, case_registers[i][31:0] & register_mask(address), "configuration read back");
    end
    expect_register(TABLE_INDEX, 32'h0, "TABLE_INDEX after the table load");
  endtask

  task automatic play_case(input string name);
    int limit;

    load_case(name);
    est_count      = 0;
    est_expected   = case_run[2];
    frame_count    = 0;
    frame_expected = case_run[3];
    beat           = 0;

    // table and configuration, then the enable as the last write
    apply_registers(0, case_run[1] - 2);
    check_configuration(case_run[1] - 2);
    apply_registers(case_run[1] - 1, case_run[1] - 1);

    stream_next = 0;
    stream_end  = case_run[0];
    streaming   = 1'b1;
    while (streaming)
      @(core_tick);
    limit = core_edge + 4 * BURST_LIMIT;
    while ((est_count < est_expected || frame_count < frame_expected || beat != 0) && core_edge < limit)
      @(core_tick);
    if (est_count != est_expected || frame_count != frame_expected)
      fail($sformatf("run %s gave %0d estimates and %0d frames, expected %0d and %0d",
                     name, est_count, frame_count, est_expected, frame_expected));

    // the last recursion ends within a burst period of its est_valid
    while (core_edge < est_edge[est_expected - 1] + BURST_LIMIT)
      @(core_tick);
    expect_bit(STATUS, BUSY, 1'b0, "STATUS.busy after the last burst");
    expect_register(SKIP_COUNT, case_run[6], "SKIP_COUNT");
    expect_bit(STATUS, SATURATED, case_run[7][0], "STATUS.saturated");
    expect_bit(STATUS, LOST_LOCK, case_run[8][0], "STATUS.lost_lock");
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // A turned template component of +32,768, the seventeenth bit of the
  // inverse split's turned values. It reaches the ports only through the
  // next fit, so window 2 holds a steady tone at its bin, whose correlation
  // follows the component's sign.
  task automatic test_turn_limit();
    play_case("turn_limit");
  endtask

  // ===========================================================================
  // Run dispatch
  // ===========================================================================

  initial begin
    string test_name;
    string folder;

    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "turn_limit";
    if ($value$plusargs("cases=%s", folder))
      case_folder = {folder, "/"};

    fork
      begin
        #(1000.0 * 1000.0);
        $display("BENCH FAIL: watchdog after 1000 us in run %s", test_name);
        $fatal(1, "watchdog");
      end
    join_none

    power_on_reset();
    case (test_name)
      "turn_limit": test_turn_limit();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    wait_ring_cycles(RING_DELAY + 4);
    $display("run %s: %0d estimates, %0d frames, %0d ring packets, %0d mismatches",
             test_name, est_count, frame_count, packet_count, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d mismatches in run %s", error_count, test_name);
      $fatal(1, "mismatches");
    end
  end

endmodule
