// ============================================================================
// sg13g2_dllrq_1.v : low-transparent latch with reset, scan model
// ============================================================================

module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output Q;
  input  D;
  input  GATE_N;
  input  RESET_B;

  reg state;

  always @(D or GATE_N or RESET_B)
    if (!RESET_B)
      state = 1'b0;
    else if (!GATE_N)
      state = D;

  // Q follows 0.1 ns late, as in the cell, so that a flop clocked on the
  // edge that opens the latch still takes the held value. Without it the
  // zero-delay run lets the new value through, which hold timing forbids.
  assign #0.1 Q = state;
endmodule
