// ============================================================================
// dcc_average.sv    Spectrum exponential average and template write
// ============================================================================

module dcc_average (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_accumulate,
  input  logic        first,
  input  logic [3:0]  shift,
  input  logic [5:0]  exponent,
  input  logic        bin_valid,
  input  logic [7:0]  bin_index,
  input  logic [15:0] bin_re,
  input  logic [15:0] bin_im,
  output logic        accumulate_done,
  output logic        saturated,
  output logic [4:0]  pa,
  output logic [31:0] average_max,

  input  logic        start_template,
  input  logic        round_enable,
  output logic        template_done,
  output logic        busy,

  output logic        avg_we,
  output logic [7:0]  avg_addr,
  output logic [31:0] avg_re_wdata,
  output logic [31:0] avg_im_wdata,
  output logic        avg_rd_en,
  output logic [7:0]  avg_rd_addr,
  input  logic [31:0] avg_re_rd_data,
  input  logic [31:0] avg_im_rd_data,

  output logic        fft0_rd_en,
  output logic [7:0]  fft0_rd_addr,
  output logic        fft1_rd_en,
  output logic [7:0]  fft1_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] fft0_rd_data,
  input  logic [31:0] fft1_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        template_we,
  output logic [7:0]  template_addr,
  output logic [31:0] template_wdata
);

  // Aligned bins are 35 bits, because the block exponent never exceeds 19
  // (16 from the forward transform, 3 from the split).
  localparam int VALUE_WIDTH = 35;
  localparam int DIFF_WIDTH  = VALUE_WIDTH + 1;
  localparam int SUM_WIDTH   = VALUE_WIDTH + 2;

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  logic       accumulating;
  logic       templating;
  logic       first_burst;
  logic [3:0] shift_effective;
  logic [8:0] write_count;
  logic       last_write;

  logic [8:0] template_count;
  logic       template_reading;

  assign last_write = write_count == 9'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      accumulating    <= 1'b0;
      templating      <= 1'b0;
      first_burst     <= 1'b0;
      shift_effective <= 4'd0;
      accumulate_done <= 1'b0;
      template_done   <= 1'b0;
    end else begin
      accumulate_done <= 1'b0;
      template_done   <= 1'b0;

      if (start_accumulate) begin
        busy            <= 1'b1;
        accumulating    <= 1'b1;
        first_burst     <= first;
        shift_effective <= first ? 4'd0 : shift;
      end else if (start_template) begin
        busy       <= 1'b1;
        templating <= 1'b1;
      end else if (accumulate_done || template_done) begin
        busy <= 1'b0;
      end

      if (accumulating && avg_we && last_write) begin
        accumulating    <= 1'b0;
        accumulate_done <= 1'b1;
      end
      if (templating && template_we && template_addr == 8'd255) begin
        templating    <= 1'b0;
        template_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate: read the average, align the bin
  // --------------------------------------------------------------------------

  logic [4:0]             bin_valid_pipe;
  logic [7:0]             index_pipe [5];
  logic [15:0]            re_pipe    [4];
  logic [15:0]            im_pipe    [4];
  logic [VALUE_WIDTH-1:0] value_re;
  logic [VALUE_WIDTH-1:0] value_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid_pipe <= 5'd0;
      avg_rd_en      <= 1'b0;
      avg_rd_addr    <= 8'd0;
    end else begin
      bin_valid_pipe <= {bin_valid_pipe[3:0], bin_valid && accumulating};
      avg_rd_en      <= bin_valid && accumulating && !first_burst;
      avg_rd_addr    <= bin_valid && accumulating && !first_burst ? bin_index : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    index_pipe[0] <= bin_index;
    re_pipe[0]    <= bin_re;
    im_pipe[0]    <= bin_im;
    for (int stage = 1; stage < 4; stage++) begin
      index_pipe[stage] <= index_pipe[stage-1];
      re_pipe[stage]    <= re_pipe[stage-1];
      im_pipe[stage]    <= im_pipe[stage-1];
    end
    index_pipe[4] <= index_pipe[3];
    value_re      <= VALUE_WIDTH'($signed(re_pipe[3])) << exponent;
    value_im      <= VALUE_WIDTH'($signed(im_pipe[3])) << exponent;
  end

  // Read data is registered before any arithmetic, because it comes from the
  // far side of the macro and the first burst replaces it with zero.
  logic [31:0] previous_re;
  logic [31:0] previous_im;

  always_ff @(posedge clk) begin
    previous_re <= first_burst ? 32'd0 : avg_re_rd_data;
    previous_im <= first_burst ? 32'd0 : avg_im_rd_data;
  end

  // --------------------------------------------------------------------------
  // Accumulate: difference, shift, sum and saturate
  // --------------------------------------------------------------------------

  logic [31:0]           average_re;
  logic [31:0]           average_im;
  logic [DIFF_WIDTH-1:0] step_re;
  logic [DIFF_WIDTH-1:0] step_im;
  logic [DIFF_WIDTH-1:0] difference_re;
  logic [DIFF_WIDTH-1:0] difference_im;
  logic [SUM_WIDTH-1:0]  sum_re;
  logic [SUM_WIDTH-1:0]  sum_im;
  logic [7:0]            index_step;
  logic                  step_valid;

  assign difference_re = DIFF_WIDTH'($signed(value_re)) - DIFF_WIDTH'($signed(previous_re));
  assign difference_im = DIFF_WIDTH'($signed(value_im)) - DIFF_WIDTH'($signed(previous_im));

  always_ff @(posedge clk) begin
    index_step <= index_pipe[4];
    average_re <= previous_re;
    average_im <= previous_im;
    step_re    <= $signed(difference_re) >>> shift_effective;
    step_im    <= $signed(difference_im) >>> shift_effective;
  end

  assign sum_re = SUM_WIDTH'($signed(average_re)) + SUM_WIDTH'($signed(step_re));
  assign sum_im = SUM_WIDTH'($signed(average_im)) + SUM_WIDTH'($signed(step_im));

  function automatic logic clipped(input logic [SUM_WIDTH-1:31] high);
    return high != '0 && high != '1;
  endfunction

  function automatic logic [31:0] saturate32(input logic [SUM_WIDTH-1:0] value);
    if (!clipped(value[SUM_WIDTH-1:31])) begin
      return value[31:0];
    end else if (value[SUM_WIDTH-1]) begin
      return 32'h8000_0000;
    end else begin
      return 32'h7fff_ffff;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid   <= 1'b0;
      avg_we       <= 1'b0;
      avg_addr     <= 8'd0;
      avg_re_wdata <= 32'd0;
      avg_im_wdata <= 32'd0;
      saturated    <= 1'b0;
      write_count  <= 9'd0;
    end else begin
      step_valid   <= bin_valid_pipe[4];
      saturated    <= step_valid && (clipped(sum_re[SUM_WIDTH-1:31]) || clipped(sum_im[SUM_WIDTH-1:31]));
      avg_we       <= step_valid;
      avg_addr     <= step_valid ? index_step : 8'd0;
      avg_re_wdata <= step_valid ? saturate32(sum_re) : 32'd0;
      avg_im_wdata <= step_valid ? saturate32(sum_im) : 32'd0;
      if (start_accumulate) begin
        write_count <= 9'd0;
      end else if (avg_we) begin
        write_count <= write_count + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block maximum and shift for the rotator
  // --------------------------------------------------------------------------

  // The OR of all magnitudes stands in for their maximum. It has the same
  // leading one, and both pa and the inverse split shift depend on that alone.
  logic [31:0] magnitude_re;
  logic [31:0] magnitude_im;
  logic [31:0] magnitude_or;
  logic [31:0] magnitude_final;
  logic [4:0]  pa_next;

  assign magnitude_re    = avg_re_wdata[31] ? -avg_re_wdata : avg_re_wdata;
  assign magnitude_im    = avg_im_wdata[31] ? -avg_im_wdata : avg_im_wdata;
  assign magnitude_final = magnitude_or | magnitude_re | magnitude_im;

  always_comb begin
    pa_next = 5'd0;
    for (int bit_index = 14; bit_index < 32; bit_index++) begin
      if (magnitude_final[bit_index]) begin
        pa_next = 5'(bit_index - 13);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_or <= 32'd0;
      pa           <= 5'd0;
    end else begin
      if (start_accumulate) begin
        magnitude_or <= 32'd0;
      end else if (avg_we) begin
        magnitude_or <= magnitude_final;
      end
      if (accumulating && avg_we && last_write) begin
        pa <= pa_next;
      end
    end
  end

  assign average_max = magnitude_or;

  // --------------------------------------------------------------------------
  // Template write: read frame 1, scale to 12 bits
  // --------------------------------------------------------------------------

  logic       template_bank;
  logic [3:0] template_valid_pipe;
  logic [3:0] template_bank_pipe;
  logic [7:0] template_index_pipe [4];

  assign template_bank    = ^template_count[7:0];
  assign template_reading = templating && !template_count[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_count      <= 9'd0;
      fft0_rd_en          <= 1'b0;
      fft0_rd_addr        <= 8'd0;
      fft1_rd_en          <= 1'b0;
      fft1_rd_addr        <= 8'd0;
      template_valid_pipe <= 4'd0;
      template_bank_pipe  <= 4'd0;
    end else begin
      if (start_template) begin
        template_count <= 9'd0;
      end else if (template_reading) begin
        template_count <= template_count + 9'd1;
      end
      fft0_rd_en          <= template_reading && !template_bank;
      fft0_rd_addr        <= template_reading && !template_bank ? {1'b1, template_count[7:1]} : 8'd0;
      fft1_rd_en          <= template_reading && template_bank;
      fft1_rd_addr        <= template_reading && template_bank ? {1'b1, template_count[7:1]} : 8'd0;
      template_valid_pipe <= {template_valid_pipe[2:0], template_reading};
      template_bank_pipe  <= {template_bank_pipe[2:0], template_bank};
    end
  end

  always_ff @(posedge clk) begin
    template_index_pipe[0] <= template_count[7:0];
    for (int stage = 1; stage < 4; stage++) begin
      template_index_pipe[stage] <= template_index_pipe[stage-1];
    end
  end

  // The bank's point is registered so that the first dropped bit of each
  // component (bit 3) comes from a flop, where the next revision takes it.
  logic [12:0] point_re;
  logic [12:0] point_im;
  logic        point_valid;
  logic [7:0]  point_index;
  logic [11:0] template_re;
  logic [11:0] template_im;

  always_ff @(posedge clk) begin
    point_re    <= template_bank_pipe[3] ? fft1_rd_data[15:3] : fft0_rd_data[15:3];
    point_im    <= template_bank_pipe[3] ? fft1_rd_data[31:19] : fft0_rd_data[31:19];
    point_index <= template_index_pipe[3];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= template_valid_pipe[3];
    end
  end

  // round_enable is held low by a kept tie cell in the first revision
  assign template_re = point_re[12:1] + {11'd0, round_enable & point_re[0]};
  assign template_im = point_im[12:1] + {11'd0, round_enable & point_im[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_we    <= 1'b0;
      template_addr  <= 8'd0;
      template_wdata <= 32'd0;
    end else begin
      template_we    <= point_valid;
      template_addr  <= point_valid ? point_index : 8'd0;
      template_wdata <= point_valid ? {{4{template_im[11]}}, template_im, {4{template_re[11]}}, template_re} : 32'd0;
    end
  end

endmodule
