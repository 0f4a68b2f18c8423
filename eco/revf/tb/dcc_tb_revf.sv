// =============================================================================
// dcc_tb_revf.sv : ring node reads at close spacing
// =============================================================================

`timescale 1ns/1ps

module dcc_revf_tb;

  // ===========================================================================
  // Register map and packets
  // ===========================================================================

  localparam logic [7:0]  ID             = 8'h00;
  localparam logic [7:0]  RING_STATUS    = 8'h01;
  localparam logic [7:0]  BURST_PERIOD   = 8'h08;
  localparam logic [7:0]  GAIN_TIMING    = 8'h0B;
  localparam logic [7:0]  TABLE_INDEX    = 8'h0E;
  localparam logic [7:0]  UNMAPPED       = 8'h10;

  localparam logic [31:0] ID_VALUE       = 32'h0DCC_0100;
  localparam logic [31:0] OVERRUN        = 32'h0000_0004;
  localparam logic [31:0] GAIN_VALUE     = 32'hB895_8EA2;
  localparam logic [31:0] PERIOD_VALUE   = 32'h0000_1234;

  localparam logic [7:0]  WRITE_HEADER   = 8'h2D;
  localparam logic [7:0]  READ_HEADER    = 8'hAD;
  localparam int          RING_DELAY     = 16;
  localparam int          PACKETS        = 256;

  // expected fate of a packet's data bytes
  localparam int          UNCHANGED      = 0;
  localparam int          ANSWERED       = 1;
  localparam int          EITHER         = 2;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The ring clock is exactly five core cycles, so the phase between the two
  // stays where it was set. A run moves it by stretching one low phase of
  // ring_clk (ring_stretch) while the ring is idle.
  real  core_period  = 10.0;
  real  ring_period  = 50.0;
  real  ring_stretch = 0.0;
  logic core_clk     = 1'b0;
  logic ring_clk     = 1'b0;
  int   core_edge    = 0;
  real  core_rise    = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever begin
      #(ring_period / 2.0 + ring_stretch);
      ring_stretch = 0.0;
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
    end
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
  // Register ring driver and monitor
  // ===========================================================================

  typedef struct {
    logic       valid;
    logic [7:0] data;
    int         packet;
    int         index;
    bit         known;
  } ring_byte_t;

  ring_byte_t  ring_queue [$];
  ring_byte_t  ring_driven = '{1'b0, 8'h00, -1, 0, 1'b0};
  ring_byte_t  ring_slots [64];
  int          ring_edge   = 0;
  int          ring_run    = 0;
  real         ring_phase  = 0.0;
  event        ring_tick;

  int          packet_count = 0;
  int          packet_length   [PACKETS];
  int          packet_kind     [PACKETS];
  logic [31:0] packet_value    [PACKETS];
  logic [47:0] packet_in       [PACKETS];
  logic [47:0] packet_out      [PACKETS];
  int          packet_seen     [PACKETS];
  bit          packet_answered [PACKETS];
  string       packet_label    [PACKETS];

  function automatic int slot_of(input int edge_number);
    return ((edge_number % 64) + 64) % 64;
  endfunction

  // Header and address always pass unchanged. A whole read that the node
  // answers carries the register value in its data bytes, least significant
  // byte first, and every other byte leaves as it came.
  function automatic void judge_packet(input int id);
    logic [47:0] sent;
    logic [47:0] left;
    logic [47:0] answer;

    sent   = packet_in[id];
    left   = packet_out[id];
    answer = {packet_value[id], sent[15:0]};
    if (packet_length[id] < 6) begin
      sent = sent & ((48'd1 << (8 * packet_length[id])) - 48'd1);
      left = left & ((48'd1 << (8 * packet_length[id])) - 48'd1);
    end

    case (packet_kind[id])
      ANSWERED: begin
        packet_answered[id] = left === answer;
        if (!packet_answered[id])
          fail($sformatf("%s (packet %0d) left as %012h, expected %012h",
                         packet_label[id], id, left, answer));
      end
      EITHER: begin
        packet_answered[id] = left === answer;
        if (!packet_answered[id] && left !== sent)
          fail($sformatf("%s (packet %0d) left as %012h, expected %012h answered or %012h unchanged",
                         packet_label[id], id, left, answer, sent));
      end
      default: begin
        packet_answered[id] = 1'b0;
        if (left !== sent)
          fail($sformatf("%s (packet %0d) left as %012h, expected %012h unchanged",
                         packet_label[id], id, left, sent));
      end
    endcase
  endfunction

  // Every byte taken leaves RING_DELAY edges later, idle ones included.
  function automatic void check_ring_output();
    ring_byte_t expected;

    if (ring_rst_n !== 1'b1) begin
      if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
        fail($sformatf("ring output %b/%02h during the ring reset", ring_out_valid, ring_out_data));
      return;
    end
    if (ring_run < RING_DELAY + 3) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring output valid %b while the delay line fills after reset", ring_out_valid));
      return;
    end

    expected = ring_slots[slot_of(ring_edge - RING_DELAY)];
    if (!expected.known)
      return;
    if (ring_out_valid !== expected.valid) begin
      fail($sformatf("ring_out_valid %b, expected %b (packet %0d byte %0d)",
                     ring_out_valid, expected.valid, expected.packet, expected.index));
      return;
    end
    if (expected.packet < 0) begin
      if (ring_out_data !== expected.data)
        fail($sformatf("idle ring byte %02h, expected %02h", ring_out_data, expected.data));
      return;
    end

    packet_out[expected.packet][8 * expected.index +: 8] = ring_out_data;
    packet_seen[expected.packet]++;
    if (packet_seen[expected.packet] == packet_length[expected.packet])
      judge_packet(expected.packet);
  endfunction

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_rst_n !== 1'b1)
      ring_run = 0;
    else if (ring_run < 1000000)
      ring_run++;
    ring_phase = $realtime - core_rise;

    if (ring_edge > 1)
      check_ring_output();
    ring_slots[slot_of(ring_edge)] = ring_driven;
    ring_slots[slot_of(ring_edge)].known = ring_run >= 3;

    // next byte, random data on idle cycles
    if (ring_queue.size() > 0)
      ring_driven = ring_queue.pop_front();
    else
      ring_driven = '{1'b0, 8'($urandom), -1, 0, 1'b1};
    ring_in_valid <= ring_driven.valid;
    ring_in_data  <= ring_driven.data;

    -> ring_tick;
  end

  // ---------------------------------------------------------------------------
  // Packet helpers
  // ---------------------------------------------------------------------------

  function automatic void ring_idle(input int count);
    for (int i = 0; i < count; i++)
      ring_queue.push_back('{1'b0, 8'($urandom), -1, 0, 1'b1});
  endfunction

  // The data bytes sent with a read differ from the expected answer, so that
  // a read left unanswered cannot pass as answered.
  function automatic int ring_send(input logic [7:0] header, input logic [7:0] address,
                                   input logic [31:0] data, input int length, input int idle_after,
                                   input int kind, input logic [31:0] value, input string label);
    int         id;
    logic [7:0] bytes [6];

    if (header == READ_HEADER)
      while (data == value)
        data = $urandom;

    id = packet_count % PACKETS;
    packet_count++;
    bytes = '{header, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    packet_length[id]   = length;
    packet_kind[id]     = kind;
    packet_value[id]    = value;
    packet_in[id]       = {data, address, header};
    packet_out[id]      = 'x;
    packet_seen[id]     = 0;
    packet_answered[id] = 1'b0;
    packet_label[id]    = label;
    for (int i = 0; i < length; i++)
      ring_queue.push_back('{1'b1, bytes[i], id, i, 1'b1});
    ring_idle(idle_after);
    return id;
  endfunction

  task automatic ring_wait(input int id);
    int limit;
    limit = ring_edge + ring_queue.size() + 2 * RING_DELAY + 8;
    while (packet_seen[id] < packet_length[id]) begin
      if (ring_edge > limit) begin
        fail($sformatf("%s (packet %0d) never left the node", packet_label[id], id));
        return;
      end
      @(ring_tick);
    end
  endtask

  // reads and writes at the normal spacing of three idle cycles
  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string label);
    ring_wait(ring_send(READ_HEADER, address, $urandom, 6, 3, ANSWERED, expected, label));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    ring_wait(ring_send(WRITE_HEADER, address, data, 6, 3, UNCHANGED, 'x,
                        $sformatf("write of register 0x%02h", address)));
  endtask

  // ===========================================================================
  // Core side
  // ===========================================================================

  // The engine is never enabled, so no estimate and no spectrum beat may
  // leave it.
  always @(posedge core_clk) begin
    core_edge++;
    core_rise = $realtime;
    if (core_edge > 1 && (est_valid !== 1'b0 || spec_tvalid !== 1'b0))
      fail($sformatf("est_valid %b and spec_tvalid %b with the engine disabled", est_valid, spec_tvalid));
    spec_tready <= 1'($urandom);
  end

  // ===========================================================================
  // Sequences
  // ===========================================================================

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(ring_tick);
  endtask

  // Both domains in reset, the core released first, so that every register
  // holds its reset value and RING_STATUS.core_in_reset is low by the time
  // the ring node frames its first packet.
  task automatic power_on_reset();
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring_cycles(3);
    #(core_period * 0.5);
    core_rst_n = 1'b1;
    wait_ring_cycles(2);
    #(ring_period * 0.4);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    wait_ring_cycles(RING_DELAY + 4);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    wait_ring_cycles(3);
    #(ring_period * 0.4);
    ring_rst_n = 1'b1;
  endtask

  // Moves the next ring edge to the given delay after a core edge.
  task automatic set_ring_phase(input real target);
    real offset;

    @(ring_tick);
    offset = target - ring_phase - ring_period;
    ring_stretch = offset - core_period * $floor(offset / core_period);
    @(ring_tick);
    if (ring_phase < target - 0.01 || ring_phase > target + 0.01)
      fail($sformatf("ring edge %0.3f ns after the core edge, expected %0.3f ns", ring_phase, target));
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Four reads decoded within 14 ring cycles, the first with its header at
  // edge 17 after the ring reset's release. The node frames from its first
  // idle edge, so the sequence needs no packet before it.
  task automatic local_sequence(input logic [7:0] short_address);
    int status_read;
    int id_read;

    while (ring_run != 15)
      @(ring_tick);
    status_read = ring_send(READ_HEADER, RING_STATUS, $urandom, 6, 1, ANSWERED, 32'h0, "read of RING_STATUS");
    void'(ring_send(READ_HEADER, short_address, $urandom, 2, 1, UNCHANGED, 'x, "short read"));
    void'(ring_send(READ_HEADER, short_address, $urandom, 2, 2, UNCHANGED, 'x, "short read"));
    id_read = ring_send(READ_HEADER, ID, $urandom, 6, 3, ANSWERED, ID_VALUE, "read of ID");
    ring_wait(id_read);
    $display("short reads of 0x%02h: RING_STATUS read 0x%08h, ID read 0x%08h",
             short_address, packet_out[status_read][47:16], packet_out[id_read][47:16]);

    expect_register(RING_STATUS, 32'h0, "RING_STATUS after the close reads");
    expect_register(TABLE_INDEX, 32'h0, "TABLE_INDEX after the close reads");
  endtask

  task automatic test_reply_local();
    power_on_reset();
    local_sequence(UNMAPPED);
    ring_reset();
    local_sequence(TABLE_INDEX);
  endtask

  // Core reads at 3, 2 and 1 idle cycles, then two short reads and a last
  // read. The third read can wait behind the second's transfer, and its answer
  // must stay in the node while three more reads are decoded.
  //
  // The last read is due while the fourth packet's transfer runs, and it is
  // dropped only if the fifth still waits then. That depends on the length
  // of the handshake, which the phase of the clocks sets, so either outcome
  // is taken, and RING_STATUS.overrun must agree with it.
  localparam int PHASES = 16;

  function automatic string fate(input bit answered);
    if (answered)
      return "answered";
    return "dropped";
  endfunction

  task automatic test_reply_core();
    int  reads [6];
    int  behind;
    int  last_dropped   = 0;
    int  behind_dropped = 0;
    real phase;

    power_on_reset();
    wait_ring_cycles(6);
    expect_register(RING_STATUS, 32'h0, "RING_STATUS after reset");
    ring_write(GAIN_TIMING, GAIN_VALUE);
    ring_write(BURST_PERIOD, PERIOD_VALUE);
    expect_register(GAIN_TIMING, GAIN_VALUE, "GAIN_TIMING as written");
    expect_register(BURST_PERIOD, PERIOD_VALUE, "BURST_PERIOD as written");

    for (int step = 0; step < PHASES; step++) begin
      phase = (step + 0.5) * core_period / PHASES;
      set_ring_phase(phase);

      // close reads
      reads[0] = ring_send(READ_HEADER, GAIN_TIMING,  $urandom, 6, 2, ANSWERED,  GAIN_VALUE,   "first read of GAIN_TIMING");
      reads[1] = ring_send(READ_HEADER, BURST_PERIOD, $urandom, 6, 1, ANSWERED,  PERIOD_VALUE, "first read of BURST_PERIOD");
      reads[2] = ring_send(READ_HEADER, GAIN_TIMING,  $urandom, 6, 1, ANSWERED,  GAIN_VALUE,   "second read of GAIN_TIMING");
      reads[3] = ring_send(READ_HEADER, TABLE_INDEX,  $urandom, 2, 2, UNCHANGED, 'x,           "short read of TABLE_INDEX");
      reads[4] = ring_send(READ_HEADER, TABLE_INDEX,  $urandom, 2, 1, UNCHANGED, 'x,           "short read of TABLE_INDEX");
      reads[5] = ring_send(READ_HEADER, BURST_PERIOD, $urandom, 6, 3, EITHER,    PERIOD_VALUE, "last read of BURST_PERIOD");
      ring_wait(reads[5]);
      if (packet_answered[reads[5]]) begin
        expect_register(RING_STATUS, 32'h0, "RING_STATUS after an answered last read");
      end else begin
        last_dropped++;
        expect_register(RING_STATUS, OVERRUN, "RING_STATUS after a dropped last read");
        ring_write(RING_STATUS, 32'hFFFF_FFFF);
        expect_register(RING_STATUS, 32'h0, "RING_STATUS after its clear");
      end

      // Three short reads and a whole read, one idle cycle apart. A
      // handshake lasts at least five ring cycles, because the acknowledge
      // crosses two ring flops as it rises and again as it falls, so either
      // the third short read or the whole read finds the waiting place taken.
      for (int i = 0; i < 3; i++)
        void'(ring_send(READ_HEADER, TABLE_INDEX, $urandom, 2, 1, UNCHANGED, 'x, "short read of TABLE_INDEX"));
      behind = ring_send(READ_HEADER, GAIN_TIMING, $urandom, 6, 3, EITHER, GAIN_VALUE, "read of GAIN_TIMING behind short reads");
      ring_wait(behind);
      if (!packet_answered[behind])
        behind_dropped++;
      expect_register(RING_STATUS, OVERRUN, "RING_STATUS after short reads one idle cycle apart");
      ring_write(RING_STATUS, 32'hFFFF_FFFF);
      expect_register(RING_STATUS, 32'h0, "RING_STATUS after its clear");

      $display("ring edge %0.3f ns after core edge: reads %08h %08h %08h, last read %s, read behind short reads %s",
               phase, packet_out[reads[0]][47:16], packet_out[reads[1]][47:16], packet_out[reads[2]][47:16],
               fate(packet_answered[reads[5]]), fate(packet_answered[behind]));
    end

    expect_register(GAIN_TIMING, GAIN_VALUE, "GAIN_TIMING after the close reads");
    expect_register(BURST_PERIOD, PERIOD_VALUE, "BURST_PERIOD after the close reads");
    expect_register(TABLE_INDEX, 32'h0, "TABLE_INDEX after the close reads");
    $display("of %0d phases, the last read was dropped at %0d and the read behind short reads at %0d",
             PHASES, last_dropped, behind_dropped);
  endtask

  // ===========================================================================
  // Run dispatch
  // ===========================================================================

  initial begin
    string test_name;

    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reply_core";

    fork
      begin
        #(1000.0 * 1000.0);
        $display("BENCH FAIL: watchdog after 1000 us in run %s", test_name);
        $fatal(1, "watchdog");
      end
    join_none

    case (test_name)
      "reply_local": test_reply_local();
      "reply_core":  test_reply_core();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase

    wait_ring_cycles(RING_DELAY + 4);
    $display("run %s: %0d ring packets, %0d mismatches", test_name, packet_count, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d mismatches in run %s", error_count, test_name);
      $fatal(1, "mismatches");
    end
  end

endmodule
