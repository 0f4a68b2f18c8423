// ============================================================================
// dcc_ring_node.sv    Register ring node and ring-side handshake
// ============================================================================

module dcc_ring_node #(
  parameter logic [6:0] NODE_ADDRESS = 7'h2D
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        core_in_reset,
  output logic        request,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam int          DEPTH            = 16;
  localparam int          SLOTS            = 3;
  localparam logic [31:0] IDENTIFICATION   = 32'h0DCC_0100;
  localparam logic [7:0]  ADDRESS_ID       = 8'h00;
  localparam logic [7:0]  ADDRESS_STATUS   = 8'h01;
  localparam logic [7:0]  ADDRESS_CORE_LOW = 8'h02;
  localparam logic [7:0]  ADDRESS_CORE_TOP = 8'h0F;
  localparam logic [1:0]  CLOSING_CYCLES   = 2'd2;

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  logic                  input_valid;
  logic [7:0]            input_data;
  logic [DEPTH:2]        line_valid;
  logic [DEPTH:2][7:0]   line_data;
  logic [DEPTH-1:1][7:0] stage_data;
  logic [DEPTH-1:1][7:0] stage_next;
  logic                  replace_now;
  logic [31:0]           replace_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_data  <= '0;
    end else begin
      input_valid <= ring_in_valid;
      input_data  <= ring_in_data;
    end
  end

  assign stage_data = {line_data[DEPTH-1:2], input_data};

  // With data0 of an answered read in stage 15, the four data bytes enter
  // the last four stages together.
  always_comb begin
    stage_next = stage_data;
    if (replace_now) begin
      stage_next[DEPTH - 1] = replace_value[7:0];
      stage_next[DEPTH - 2] = replace_value[15:8];
      stage_next[DEPTH - 3] = replace_value[23:16];
      stage_next[DEPTH - 4] = replace_value[31:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_data  <= '0;
    end else begin
      line_valid <= {line_valid[DEPTH-1:2], input_valid};
      line_data  <= stage_next;
    end
  end

  assign ring_out_valid = line_valid[DEPTH];
  assign ring_out_data  = line_data[DEPTH];

  // --------------------------------------------------------------------------
  // Packet framing
  // --------------------------------------------------------------------------

  // byte_count is the position of the byte in the input stage, and 7 ignores
  // bytes until the next idle cycle. The input stage holds its reset value in
  // the first cycle after reset, which must not count as an idle cycle.
  logic       sampled;
  logic [2:0] byte_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled    <= 1'b0;
      byte_count <= 3'd7;
    end else begin
      sampled <= 1'b1;
      if (sampled && !input_valid) begin
        byte_count <= 3'd0;
      end else if (sampled && byte_count != 3'd7) begin
        byte_count <= byte_count + 3'd1;
      end
    end
  end

  // A read is decoded with its address byte in the input stage and its
  // header in stage 2. A whole packet has its header in stage 6 when the
  // sixth byte is in the input stage.
  logic        read_decode;
  logic        packet_done;
  logic        write_decode;
  logic        read_done;
  logic [7:0]  read_address;
  logic [7:0]  write_address;
  logic [31:0] packet_data;
  logic        read_core;
  logic        write_core;

  assign read_decode   = input_valid && byte_count == 3'd1 && line_data[2][6:0] == NODE_ADDRESS && line_data[2][7];
  assign packet_done   = input_valid && byte_count == 3'd5 && line_data[6][6:0] == NODE_ADDRESS;
  assign write_decode  = packet_done && !line_data[6][7];
  assign read_done     = packet_done && line_data[6][7];
  assign read_address  = input_data;
  assign write_address = line_data[5];
  assign packet_data   = {input_data, line_data[2], line_data[3], line_data[4]};
  assign read_core     = read_address >= ADDRESS_CORE_LOW && read_address <= ADDRESS_CORE_TOP;
  assign write_core    = write_address >= ADDRESS_CORE_LOW && write_address <= ADDRESS_CORE_TOP;

  // --------------------------------------------------------------------------
  // Transfer queue
  // --------------------------------------------------------------------------

  logic        due;
  logic        due_write;
  logic [7:0]  due_address;
  logic        busy;
  logic        start_waiting;
  logic        start_due;
  logic        queue_due;
  logic        overrun_due;
  logic        drop_waiting;
  logic        read_accepted;
  logic        local_read;
  logic [1:0]  slot_next;

  logic        waiting;
  logic        waiting_write;
  logic [7:0]  waiting_address;
  logic [31:0] waiting_data;
  logic [1:0]  waiting_slot;
  logic [1:0]  held_slot;
  logic        closing;
  logic [1:0]  closing_count;

  assign due           = (read_decode && read_core && !core_in_reset) || (write_decode && write_core && !core_in_reset);
  assign due_write     = write_decode;
  assign due_address   = write_decode ? write_address : read_address;
  assign busy          = request || closing || acknowledge;
  assign start_waiting = waiting && !busy && !core_in_reset;
  assign drop_waiting  = waiting && core_in_reset;
  assign start_due     = due && !busy && !waiting;
  assign queue_due     = due && !start_due && (!waiting || start_waiting);
  assign overrun_due   = due && waiting && !start_waiting;
  assign local_read    = read_decode && !(read_core && !core_in_reset);
  assign read_accepted = local_read || (read_decode && (start_due || queue_due));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_next <= '0;
    end else if (read_accepted) begin
      slot_next <= slot_next == 2'(SLOTS - 1) ? 2'd0 : slot_next + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (queue_due) begin
      waiting <= 1'b1;
    end else if (start_waiting || drop_waiting) begin
      waiting <= 1'b0;
    end
  end

  // The waiting fields are read only while waiting is set.
  always_ff @(posedge clk) begin
    if (queue_due) begin
      waiting_write   <= due_write;
      waiting_address <= due_address;
      waiting_data    <= packet_data;
      waiting_slot    <= slot_next;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic complete;
  logic abort;
  logic closing_taken;
  logic closing_lost;

  assign complete      = request && acknowledge;
  assign abort         = request && !acknowledge && core_in_reset;
  assign closing_taken = closing && acknowledge;
  assign closing_lost  = closing && !acknowledge && closing_count == CLOSING_CYCLES - 2'd1;

  // The held fields are not reset, so a ring reset during a transfer leaves
  // the core either the whole write or none of it.
  always_ff @(posedge clk) begin
    if (start_waiting) begin
      write      <= waiting_write;
      address    <= waiting_address;
      write_data <= waiting_data;
      held_slot  <= waiting_slot;
    end else if (start_due) begin
      write      <= due_write;
      address    <= due_address;
      write_data <= packet_data;
      held_slot  <= slot_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start_waiting || start_due) begin
      request <= 1'b1;
    end else if (complete || abort) begin
      request <= 1'b0;
    end
  end

  // The core keeps its acknowledge through its own reset. A write that it
  // took just before the reset is still acknowledged here, at most a cycle
  // after the reset is seen, so a withdrawn write watches for it that long
  // before it counts as dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing       <= 1'b0;
      closing_count <= '0;
    end else if (abort && write) begin
      closing       <= 1'b1;
      closing_count <= '0;
    end else if (closing_taken || closing_lost) begin
      closing       <= 1'b0;
    end else if (closing) begin
      closing_count <= closing_count + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Ring registers
  // --------------------------------------------------------------------------

  logic write_dropped;
  logic overrun;
  logic status_clear;
  logic write_lost;

  assign status_clear = write_decode && write_address == ADDRESS_STATUS;
  assign write_lost   = (write_decode && write_core && core_in_reset) || (drop_waiting && waiting_write) || closing_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_dropped <= 1'b0;
      overrun       <= 1'b0;
    end else begin
      if (write_lost) begin
        write_dropped <= 1'b1;
      end else if (status_clear) begin
        write_dropped <= 1'b0;
      end

      if (overrun_due) begin
        overrun <= 1'b1;
      end else if (status_clear) begin
        overrun <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read replies
  // --------------------------------------------------------------------------

  // Every accepted read owns a slot from its decode until its data bytes
  // have been replaced, so three slots cover reads one idle cycle apart.
  logic [SLOTS-1:0][31:0] reply;
  logic [31:0]            local_value;

  always_comb begin
    local_value = '0;
    if (read_address == ADDRESS_ID) begin
      local_value = IDENTIFICATION;
    end else if (read_address == ADDRESS_STATUS) begin
      local_value = {29'd0, overrun, write_dropped, core_in_reset};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply <= '0;
    end else begin
      if (local_read) begin
        reply[slot_next] <= local_value;
      end
      if ((complete || abort) && !write) begin
        reply[held_slot] <= complete ? read_data : 32'd0;
      end
      if (drop_waiting && !waiting_write) begin
        reply[waiting_slot] <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replacement tag
  // --------------------------------------------------------------------------

  // A read is answered only when its packet is whole. The tag then follows
  // data0 from stage 5 to stage 15.
  logic                  read_open;
  logic [1:0]            read_open_slot;
  logic [DEPTH-1:5]      tag_valid;
  logic [DEPTH-1:5][1:0] tag_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_open      <= 1'b0;
      read_open_slot <= '0;
    end else if (read_accepted) begin
      read_open      <= 1'b1;
      read_open_slot <= slot_next;
    end else if (!input_valid || read_done) begin
      read_open      <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_slot  <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-2:5], read_done && read_open};
      tag_slot  <= {tag_slot[DEPTH-2:5], read_open_slot};
    end
  end

  // A read whose transfer is still open at its deadline takes the data that
  // is acknowledged in that cycle, or else 0.
  logic [1:0]  replace_slot;
  logic        replace_open;
  logic        replace_waiting;
  logic [31:0] slot_reply;

  assign replace_now     = tag_valid[DEPTH-1];
  assign replace_slot    = tag_slot[DEPTH-1];
  assign replace_open    = request && !write && held_slot == replace_slot;
  assign replace_waiting = waiting && !waiting_write && waiting_slot == replace_slot;

  always_comb begin
    if (replace_open && acknowledge) begin
      replace_value = read_data;
    end else if (replace_open || replace_waiting) begin
      replace_value = '0;
    end else begin
      replace_value = slot_reply;
    end
  end

  always_comb begin
    case (replace_slot)
      2'd0:    slot_reply = reply[0];
      2'd1:    slot_reply = reply[1];
      default: slot_reply = reply[2];
    endcase
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  /* verilator lint_off SYNCASYNCNET */
  reply_in_time : assert property (@(posedge clk) disable iff (!rst_n)
    !(replace_now && !core_in_reset && ((replace_open && !acknowledge) || replace_waiting)))
    else $error("%m: read data replaced before the core answered");

  one_transfer : assert property (@(posedge clk) disable iff (!rst_n)
    !(request && closing))
    else $error("%m: request raised while a withdrawn write closes");
  /* verilator lint_on SYNCASYNCNET */

endmodule
