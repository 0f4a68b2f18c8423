// ============================================================================
// wrapper_compare_tb.sv    Revision E and F SRAM wrappers side by side
// ============================================================================

`timescale 1ns/1ps

module revf_wrapper_compare_tb #(
  parameter int ADDRESS_BITS = 8
);

  localparam real PERIOD  = 10.0;
  localparam int  CLIENTS = 2;

  // --------------------------------------------------------------------------
  // Wrappers
  // --------------------------------------------------------------------------

  logic                                 clk = 1'b0;
  logic                                 rst_n = 1'b0;
  logic [CLIENTS-1:0]                   port0_en = '0;
  logic [CLIENTS-1:0]                   port0_we = '0;
  logic [CLIENTS-1:0][3:0]              port0_mask = '0;
  logic [CLIENTS-1:0][ADDRESS_BITS-1:0] port0_addr = '0;
  logic [CLIENTS-1:0][31:0]             port0_wdata = '0;
  logic [CLIENTS-1:0]                   port1_en = '0;
  logic [CLIENTS-1:0][ADDRESS_BITS-1:0] port1_addr = '0;
  logic [31:0]                          port0_rdata_e;
  logic [31:0]                          port0_rdata_f;
  logic [31:0]                          port1_rdata_e;
  logic [31:0]                          port1_rdata_f;

  always #(PERIOD / 2.0) clk = ~clk;

  if (ADDRESS_BITS == 8) begin : size
    reve_sram_256x32 #(.CLIENTS0(CLIENTS), .CLIENTS1(CLIENTS)) u_reve (
      .clk (clk), .rst_n (rst_n),
      .port0_en (port0_en), .port0_we (port0_we), .port0_mask (port0_mask),
      .port0_addr (port0_addr), .port0_wdata (port0_wdata), .port0_rdata (port0_rdata_e),
      .port1_en (port1_en), .port1_addr (port1_addr), .port1_rdata (port1_rdata_e)
    );

    dcc_sram_256x32 #(.CLIENTS0(CLIENTS), .CLIENTS1(CLIENTS)) u_revf (
      .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
      .port0_en (port0_en), .port0_we (port0_we), .port0_mask (port0_mask),
      .port0_addr (port0_addr), .port0_wdata (port0_wdata), .port0_rdata (port0_rdata_f),
      .port1_en (port1_en), .port1_addr (port1_addr), .port1_rdata (port1_rdata_f)
    );
  end else begin : size
    reve_sram_512x32 #(.CLIENTS0(CLIENTS), .CLIENTS1(CLIENTS)) u_reve (
      .clk (clk), .rst_n (rst_n),
      .port0_en (port0_en), .port0_we (port0_we), .port0_mask (port0_mask),
      .port0_addr (port0_addr), .port0_wdata (port0_wdata), .port0_rdata (port0_rdata_e),
      .port1_en (port1_en), .port1_addr (port1_addr), .port1_rdata (port1_rdata_e)
    );

    dcc_sram_512x32 #(.CLIENTS0(CLIENTS), .CLIENTS1(CLIENTS)) u_revf (
      .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
      .port0_en (port0_en), .port0_we (port0_we), .port0_mask (port0_mask),
      .port0_addr (port0_addr), .port0_wdata (port0_wdata), .port0_rdata (port0_rdata_f),
      .port1_en (port1_en), .port1_addr (port1_addr), .port1_rdata (port1_rdata_f)
    );
  end

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  int seed = 1;
  int state;

  function automatic int draw(input int range);
    draw = ($random(state) & 32'h7fff_ffff) % range;
  endfunction

  function automatic bit chance(input int percent);
    chance = draw(100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  // Each phase of traffic has its own port loads, write share and address
  // window. A small window makes reads meet recent writes, and the
  // collision of a port 1 read with a port 0 write in the next or last cycle.
  int busy0;
  int busy1;
  int write_share;
  int window_base;
  int window_size;
  int phase_left = 0;

  int loads[7] = '{0, 10, 30, 50, 70, 90, 100};

  task automatic new_phase();
    busy0       = loads[draw(7)];
    busy1       = loads[draw(7)];
    write_share = 25 * draw(5);
    window_size = chance(70) ? 2 + draw(7) : 1 << ADDRESS_BITS;
    window_base = draw(1 << ADDRESS_BITS);
    phase_left  = 16 << draw(9);
  endtask

  function automatic logic [ADDRESS_BITS-1:0] address();
    address = ADDRESS_BITS'(window_base + draw(window_size));
  endfunction

  int port0_reads = 0;
  int port0_writes = 0;
  int port1_reads = 0;

  // Idle clients hold every request bit low, and one client a port a cycle
  // is active. Port 1 never reads the address that port 0 writes.
  task automatic drive_requests(input bit force_access);
    int                      client;
    logic [ADDRESS_BITS-1:0] write_address;
    bit                      write;

    port0_en    = '0;
    port0_we    = '0;
    port0_mask  = '0;
    port0_addr  = '0;
    port0_wdata = '0;
    port1_en    = '0;
    port1_addr  = '0;
    write       = 1'b0;

    if (force_access || chance(busy0)) begin
      client              = draw(CLIENTS);
      write               = chance(write_share);
      write_address       = address();
      port0_en[client]    = 1'b1;
      port0_we[client]    = write;
      port0_mask[client]  = write ? 4'(draw(16)) : 4'(draw(2) * 15);
      port0_addr[client]  = write_address;
      port0_wdata[client] = $random(state);
      if (write)
        port0_writes++;
      else
        port0_reads++;
    end

    if (force_access || chance(busy1)) begin
      client             = draw(CLIENTS);
      port1_en[client]   = 1'b1;
      port1_addr[client] = address();
      if (write && port1_addr[client] == write_address)
        port1_addr[client] = port1_addr[client] ^ 1;
      port1_reads++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  longint cycle = 0;
  longint known0 = 0;
  longint known1 = 0;
  int     resets = 0;
  int     first_accesses = 0;

  task automatic compare();
    if (port0_rdata_f !== port0_rdata_e || port1_rdata_f !== port1_rdata_e) begin
      $display("revf_wrapper_compare: FAIL read data differ at cycle %0d (seed %0d): port 0 E %h F %h, port 1 E %h F %h",
               cycle, seed, port0_rdata_e, port0_rdata_f, port1_rdata_e, port1_rdata_f);
      $fatal(1, "revf_wrapper_compare: read data differ");
    end
    if (!$isunknown(port0_rdata_e))
      known0++;
    if (!$isunknown(port1_rdata_e))
      known1++;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  longint cycles = 1000000;
  int     reset_left;
  bit     first_cycle;
  real    reset_offset;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    state = seed;

    // power-on reset of a few cycles, released just after an edge as the
    // core reset synchronizer releases it
    reset_left  = 3;
    first_cycle = 1'b0;
    new_phase();

    while (cycle < cycles) begin
      @(posedge clk);
      #1.0;
      compare();
      cycle++;

      if (!rst_n && reset_left == 0) begin
        rst_n       = 1'b1;
        first_cycle = 1'b1;
      end else if (!rst_n) begin
        reset_left--;
      end

      if (phase_left == 0)
        new_phase();
      phase_left--;

      // Half of the cycles that follow a reset carry an access on both ports.
      drive_requests(first_cycle && chance(50));
      if (first_cycle && (port0_en != '0 || port1_en != '0))
        first_accesses++;
      first_cycle = 1'b0;

      // Resets fall at any point of the cycle, mid-access included.
      if (rst_n && draw(1500) == 0) begin
        reset_offset = 0.5 + draw(15) * 0.5;
        #(reset_offset);
        rst_n      = 1'b0;
        reset_left = draw(4);
        resets++;
      end
    end

    $display("revf_wrapper_compare: %0d address bits, seed %0d, %0d cycles, %0d resets, %0d accesses in the first cycle after a reset",
             ADDRESS_BITS, seed, cycle, resets, first_accesses);
    $display("revf_wrapper_compare: %0d port 0 reads, %0d port 0 writes, %0d port 1 reads; %0d and %0d cycles with known read data",
             port0_reads, port0_writes, port1_reads, known0, known1);
    $display("revf_wrapper_compare: PASS");
    $finish;
  end

endmodule
