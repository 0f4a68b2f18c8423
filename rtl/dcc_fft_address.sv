// ============================================================================
// dcc_fft_address.sv    FFT point to bank and word mapping
// ============================================================================

module dcc_fft_address (
  input  logic [7:0] point,
  input  logic       frame,
  output logic       bank,
  output logic [7:0] word
);

  assign bank = ^point;
  assign word = {frame, point[7:1]};

endmodule
