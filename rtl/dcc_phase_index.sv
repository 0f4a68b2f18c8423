// ============================================================================
// dcc_phase_index.sv    Angle to rounded table address and sign
// ============================================================================

module dcc_phase_index (
  // Rounding to 1/512 turn takes bit 14 as the half step, so the bits below
  // it have no effect.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] angle,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  address,
  output logic        negate
);

  // The upper half circle is the negated lower half.
  assign {negate, address} = angle[23:15] + 9'(angle[14]);

endmodule
