// ============================================================================
// dcc_registers.sv    Core register block and core-side handshake
// ============================================================================

module dcc_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_reset,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic        enable,
  output logic [15:0] window_start,
  output logic [15:0] burst_period,
  output logic [3:0]  average_shift,
  output logic [7:0]  band_low,
  output logic [7:0]  band_high,
  output logic [15:0] gain_tt,
  output logic [15:0] gain_rt,
  output logic [15:0] gain_pp,
  output logic [15:0] gain_pt,
  output logic [15:0] coupling,

  input  logic        busy,
  input  logic        parked,
  input  logic        saturated,
  input  logic        lost_lock,
  input  logic [15:0] skip_count,
  input  logic [31:0] drop_count,
  input  logic [15:0] recursion_cycles,
  output logic        clear_skip,
  output logic        clear_drop,
  output logic        clear_recursion_cycles,
  output logic        status_clear,

  output logic        table_en,
  output logic        table_we,
  output logic [3:0]  table_mask,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic [31:0] table_rdata
);

  localparam logic [7:0] ADDRESS_CONTROL          = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS           = 8'h03;
  localparam logic [7:0] ADDRESS_SKIP_COUNT       = 8'h04;
  localparam logic [7:0] ADDRESS_DROP_COUNT       = 8'h05;
  localparam logic [7:0] ADDRESS_RECURSION_CYCLES = 8'h06;
  localparam logic [7:0] ADDRESS_WINDOW_START     = 8'h07;
  localparam logic [7:0] ADDRESS_BURST_PERIOD     = 8'h08;
  localparam logic [7:0] ADDRESS_AVG_SHIFT        = 8'h09;
  localparam logic [7:0] ADDRESS_BAND             = 8'h0A;
  localparam logic [7:0] ADDRESS_GAIN_TIMING      = 8'h0B;
  localparam logic [7:0] ADDRESS_GAIN_PHASE       = 8'h0C;
  localparam logic [7:0] ADDRESS_PHASE_COUPLING   = 8'h0D;
  localparam logic [7:0] ADDRESS_TABLE_INDEX      = 8'h0E;
  localparam logic [7:0] ADDRESS_TABLE_DATA       = 8'h0F;

  localparam logic [1:0] TABLE_READ_CYCLES        = 2'd3;
  localparam logic [1:0] TABLE_WRITE_CYCLES       = 2'd1;

  // --------------------------------------------------------------------------
  // Handshake state
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    TABLE_WAIT,
    ANSWERED
  } handshake_state_t;

  handshake_state_t state;
  logic [1:0]       table_wait;
  logic [1:0]       table_done;
  logic             take;
  logic             table_access;
  logic             table_free;
  logic             table_start;
  logic             table_finish;

  // After a reset of either side a request that is still high is stale, so
  // the state machine waits for it to fall before it takes another.
  assign take         = state == IDLE && request && !ring_in_reset;
  assign table_access = take && address == ADDRESS_TABLE_DATA;
  assign table_free   = !enable && !busy;
  assign table_start  = table_access && table_free;
  assign table_finish = state == TABLE_WAIT && table_wait == table_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= WAIT_LOW;
      table_wait <= '0;
      table_done <= '0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (table_start) begin
            state      <= TABLE_WAIT;
            table_wait <= '0;
            table_done <= write ? TABLE_WRITE_CYCLES : TABLE_READ_CYCLES;
          end else if (take) begin
            state <= ANSWERED;
          end
        end

        TABLE_WAIT: begin
          table_wait <= table_wait + 2'd1;
          if (table_finish) begin
            state <= ANSWERED;
          end
        end

        ANSWERED: begin
          if (!request) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // The acknowledge is not reset. A write taken just before a core reset
  // stays acknowledged until the ring side lowers its request, so the ring
  // side learns of every write that was applied. A table write is
  // acknowledged only once the memory has captured it. Its power-up value is
  // cleared in WAIT_LOW, at the first edge that sees the request low.
  always_ff @(posedge clk) begin
    if (take && !table_start) begin
      acknowledge <= 1'b1;
    end else if (table_finish) begin
      acknowledge <= 1'b1;
    end else if ((state == WAIT_LOW || state == ANSWERED) && !request) begin
      acknowledge <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  logic register_write;
  logic table_write;
  logic table_read;
  logic table_refused;

  assign register_write = take && write;
  assign table_write    = table_access && write && table_free;
  assign table_read     = table_access && !write && table_free;
  assign table_refused  = table_access && !table_free;

  logic [7:0] table_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      window_start  <= '0;
      burst_period  <= '0;
      average_shift <= '0;
      band_low      <= '0;
      band_high     <= '0;
      gain_tt       <= '0;
      gain_rt       <= '0;
      gain_pp       <= '0;
      gain_pt       <= '0;
      coupling      <= '0;
      table_index   <= '0;
    end else begin
      if (register_write) begin
        case (address)
          ADDRESS_CONTROL: begin
            enable <= write_data[0];
          end
          ADDRESS_WINDOW_START: begin
            window_start <= {write_data[15:1], 1'b0};
          end
          ADDRESS_BURST_PERIOD: begin
            burst_period <= write_data[15:0];
          end
          ADDRESS_AVG_SHIFT: begin
            average_shift <= write_data[3:0];
          end
          ADDRESS_BAND: begin
            band_low  <= write_data[7:0];
            band_high <= write_data[15:8];
          end
          ADDRESS_GAIN_TIMING: begin
            gain_tt <= write_data[15:0];
            gain_rt <= write_data[31:16];
          end
          ADDRESS_GAIN_PHASE: begin
            gain_pp <= write_data[15:0];
            gain_pt <= write_data[31:16];
          end
          ADDRESS_PHASE_COUPLING: begin
            coupling <= write_data[15:0];
          end
          ADDRESS_TABLE_INDEX: begin
            table_index <= write_data[7:0];
          end
          default: begin
          end
        endcase
      end

      if (table_write || table_read) begin
        table_index <= table_index + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clear strobes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_clear           <= 1'b0;
      clear_skip             <= 1'b0;
      clear_drop             <= 1'b0;
      clear_recursion_cycles <= 1'b0;
    end else begin
      status_clear           <= register_write && address == ADDRESS_STATUS;
      clear_skip             <= register_write && address == ADDRESS_SKIP_COUNT;
      clear_drop             <= register_write && address == ADDRESS_DROP_COUNT;
      clear_recursion_cycles <= register_write && address == ADDRESS_RECURSION_CYCLES;
    end
  end

  // --------------------------------------------------------------------------
  // Sticky status
  // --------------------------------------------------------------------------

  logic table_error;
  logic saturated_seen;
  logic status_write;

  assign status_write = register_write && address == ADDRESS_STATUS;

  // An event in the cycle of the clearing write is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_error    <= 1'b0;
      saturated_seen <= 1'b0;
    end else begin
      if (table_refused) begin
        table_error <= 1'b1;
      end else if (status_write) begin
        table_error <= 1'b0;
      end

      if (saturated) begin
        saturated_seen <= 1'b1;
      end else if (status_write) begin
        saturated_seen <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_en    <= 1'b0;
      table_we    <= 1'b0;
      table_mask  <= '0;
      table_addr  <= '0;
      table_wdata <= '0;
    end else if (table_write || table_read) begin
      table_en    <= 1'b1;
      table_we    <= table_write;
      table_mask  <= {4{table_write}};
      table_addr  <= table_index;
      table_wdata <= table_write ? write_data : 32'd0;
    end else begin
      table_en    <= 1'b0;
      table_we    <= 1'b0;
      table_mask  <= '0;
      table_addr  <= '0;
      table_wdata <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] register_value;

  always_comb begin
    case (address)
      ADDRESS_CONTROL:          register_value = {31'd0, enable};
      ADDRESS_STATUS:           register_value = {27'd0, lost_lock, saturated_seen, table_error, parked, busy};
      ADDRESS_SKIP_COUNT:       register_value = {16'd0, skip_count};
      ADDRESS_DROP_COUNT:       register_value = drop_count;
      ADDRESS_RECURSION_CYCLES: register_value = {16'd0, recursion_cycles};
      ADDRESS_WINDOW_START:     register_value = {16'd0, window_start};
      ADDRESS_BURST_PERIOD:     register_value = {16'd0, burst_period};
      ADDRESS_AVG_SHIFT:        register_value = {28'd0, average_shift};
      ADDRESS_BAND:             register_value = {16'd0, band_high, band_low};
      ADDRESS_GAIN_TIMING:      register_value = {gain_rt, gain_tt};
      ADDRESS_GAIN_PHASE:       register_value = {gain_pt, gain_pp};
      ADDRESS_PHASE_COUPLING:   register_value = {16'd0, coupling};
      ADDRESS_TABLE_INDEX:      register_value = {24'd0, table_index};
      default:                  register_value = 32'd0;
    endcase
  end

  // The held read data is not reset, so a core reset cannot change it while
  // the ring side is taking it.
  always_ff @(posedge clk) begin
    if (take && !write && !table_read) begin
      read_data <= register_value;
    end else if (table_finish && !write) begin
      read_data <= table_rdata;
    end
  end

endmodule
