// ============================================================================
// dcc_spectrum_out.sv    AXI4-Stream frame of the averaged spectrum
// ============================================================================

module dcc_spectrum_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  output logic        frame_in_flight,

  output logic [63:0] spec_tdata,
  output logic        spec_tvalid,
  output logic        spec_tlast,
  input  logic        spec_tready,

  output logic        avg_en,
  output logic [7:0]  avg_addr,
  input  logic [31:0] avg_re_rdata,
  input  logic [31:0] avg_im_rdata
);

  // Every beat holds one credit from its read request until its handshake.
  // Four credits cover the output register and the three buffer entries.
  localparam logic [2:0] CREDITS = 3'd4;

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------

  logic [8:0] read_count;
  logic [2:0] credits_used;
  logic [2:0] read_pipe;
  logic       handshake;
  logic       issue;

  assign handshake = spec_tvalid && spec_tready;
  assign issue     = frame_in_flight && !read_count[8] && (credits_used < CREDITS || handshake);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count   <= 9'd0;
      credits_used <= 3'd0;
      read_pipe    <= 3'd0;
      avg_en       <= 1'b0;
      avg_addr     <= 8'd0;
    end else begin
      if (start && !frame_in_flight) begin
        read_count <= 9'd0;
      end else if (issue) begin
        read_count <= read_count + 9'd1;
      end
      credits_used <= credits_used + {2'd0, issue} - {2'd0, handshake};
      read_pipe    <= {read_pipe[1:0], avg_en};
      avg_en       <= issue;
      avg_addr     <= issue ? read_count[7:0] : 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [63:0] buffer [3];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  buffer_count;
  logic        push;
  logic        pop;
  logic [63:0] buffer_head;

  assign push = read_pipe[2];
  assign pop  = (!spec_tvalid || spec_tready) && buffer_count != 2'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= {avg_im_rdata, avg_re_rdata};
    end
  end

  always_comb begin
    case (read_pointer)
      2'd0:    buffer_head = buffer[0];
      2'd1:    buffer_head = buffer[1];
      default: buffer_head = buffer[2];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      buffer_count  <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [8:0] beat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_tdata      <= 64'd0;
      spec_tvalid     <= 1'b0;
      spec_tlast      <= 1'b0;
      beat_count      <= 9'd0;
      frame_in_flight <= 1'b0;
    end else begin
      if (pop) begin
        spec_tdata  <= buffer_head;
        spec_tvalid <= 1'b1;
        spec_tlast  <= beat_count == 9'd255;
        beat_count  <= beat_count + 9'd1;
      end else if (spec_tready) begin
        spec_tvalid <= 1'b0;
        spec_tlast  <= 1'b0;
      end

      if (start && !frame_in_flight) begin
        frame_in_flight <= 1'b1;
        beat_count      <= 9'd0;
      end else if (handshake && spec_tlast) begin
        frame_in_flight <= 1'b0;
      end
    end
  end

endmodule
