// ============================================================================
// dcc_sram_512x32.sv    512x32 1RW+1R memory with registered ports
// ============================================================================

module dcc_sram_512x32 #(
  parameter int CLIENTS0 = 1,
  parameter int CLIENTS1 = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [CLIENTS0-1:0]      port0_en,
  input  logic [CLIENTS0-1:0]      port0_we,
  input  logic [CLIENTS0-1:0][3:0] port0_mask,
  input  logic [CLIENTS0-1:0][8:0] port0_addr,
  input  logic [CLIENTS0-1:0][31:0] port0_wdata,
  output logic [31:0]              port0_rdata,

  input  logic [CLIENTS1-1:0]      port1_en,
  input  logic [CLIENTS1-1:0][8:0] port1_addr,
  output logic [31:0]              port1_rdata
);

  // --------------------------------------------------------------------------
  // Client merge
  // --------------------------------------------------------------------------

  logic        request0_en;
  logic        request0_we;
  logic [3:0]  request0_mask;
  logic [8:0]  request0_addr;
  logic [31:0] request0_wdata;
  logic        request1_en;
  logic [8:0]  request1_addr;

  // Idle clients hold every request bit low, so an OR selects the active one.
  always_comb begin
    request0_en    = 1'b0;
    request0_we    = 1'b0;
    request0_mask  = '0;
    request0_addr  = '0;
    request0_wdata = '0;
    for (int i = 0; i < CLIENTS0; i++) begin
      request0_en    = request0_en    | port0_en[i];
      request0_we    = request0_we    | port0_we[i];
      request0_mask  = request0_mask  | port0_mask[i];
      request0_addr  = request0_addr  | port0_addr[i];
      request0_wdata = request0_wdata | port0_wdata[i];
    end
  end

  always_comb begin
    request1_en   = 1'b0;
    request1_addr = '0;
    for (int i = 0; i < CLIENTS1; i++) begin
      request1_en   = request1_en   | port1_en[i];
      request1_addr = request1_addr | port1_addr[i];
    end
  end

  // --------------------------------------------------------------------------
  // Request registers at the macro
  // --------------------------------------------------------------------------

  logic        select0_n;
  logic        write0_n;
  logic [3:0]  mask0;
  logic [8:0]  addr0;
  logic [31:0] wdata0;
  logic        select1_n;
  logic [8:0]  addr1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select0_n <= 1'b1;
      select1_n <= 1'b1;
    end else begin
      select0_n <= ~request0_en;
      select1_n <= ~request1_en;
    end
  end

  // Only the selects are reset. The macro ignores its other pins while the
  // select of the port is off.
  always_ff @(posedge clk) begin
    write0_n <= ~request0_we;
    mask0    <= request0_mask;
    addr0    <= request0_addr;
    wdata0   <= request0_wdata;
    addr1    <= request1_addr;
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic [31:0] dout0;
  logic [31:0] dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (select0_n),
    .web0   (write0_n),
    .wmask0 (mask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (select1_n),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // --------------------------------------------------------------------------
  // Read data registers
  // --------------------------------------------------------------------------

  logic read0_pending;
  logic read1_pending;
  logic read0_ready;
  logic read1_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_pending <= 1'b0;
      read1_pending <= 1'b0;
      read0_ready   <= 1'b0;
      read1_ready   <= 1'b0;
    end else begin
      read0_pending <= request0_en & ~request0_we;
      read1_pending <= request1_en;
      read0_ready   <= read0_pending;
      read1_ready   <= read1_pending;
    end
  end

  // The macro drives its outputs after the falling edge, so they are taken
  // at the next rising edge and held until the next read on the port.
  always_ff @(posedge clk) begin
    if (read0_ready) begin
      port0_rdata <= dout0;
    end
    if (read1_ready) begin
      port1_rdata <= dout1;
    end
  end

  // --------------------------------------------------------------------------
  // Access rules
  // --------------------------------------------------------------------------

  /* verilator lint_off SYNCASYNCNET */
  port0_one_client : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(port0_en))
    else $error("%m: more than one port 0 client in one cycle");

  port1_one_client : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(port1_en))
    else $error("%m: more than one port 1 client in one cycle");

  read_beside_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(request0_en && request0_we && request1_en && request0_addr == request1_addr))
    else $error("%m: port 1 reads the address that port 0 writes");
  /* verilator lint_on SYNCASYNCNET */

endmodule
