// ============================================================================
// cells.v
// State points and sequential cells for the equivalence check
// ============================================================================

// ----------------------------------------------------------------------------
// State points
// ----------------------------------------------------------------------------

// A flop as seen by the check. NEXT is sampled on the rising edge of CLOCK,
// and RESET (active high) clears it to 0. The points are kept even with an
// open output, so that a spare is listed rather than silently removed.
(* blackbox, keep *)
module equivalence_flop (
  input  NEXT,
  input  CLOCK,
  input  RESET,
  output STATE
);
endmodule

// The latch of a clock gate, transparent while GATE_CLOCK is low
(* blackbox, keep *)
module equivalence_latch (
  input  ENABLE,
  input  GATE_CLOCK,
  output STATE
);
endmodule

// ----------------------------------------------------------------------------
// Kit cells
// ----------------------------------------------------------------------------

module sg13g2_sdfrbpq_1 (
  output Q,
  input  CLK,
  input  D,
  input  SCD,
  input  SCE,
  input  RESET_B
);

  equivalence_flop point (
    .NEXT  (SCE ? SCD : D),
    .CLOCK (CLK),
    .RESET (~RESET_B),
    .STATE (Q)
  );

endmodule

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  wire state;

  equivalence_latch latch (
    .ENABLE     (GATE | SCE),
    .GATE_CLOCK (CLK),
    .STATE      (state)
  );

  assign GCLK = CLK & state;

endmodule
