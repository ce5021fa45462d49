// ============================================================================
// registers.v
// RTL register bits to state points
// ============================================================================

// Every flop of the netlist resets to 0, so a register that resets to 1 is
// held inverted in its state point.

// ----------------------------------------------------------------------------
// Without reset
// ----------------------------------------------------------------------------

module \$_DFF_P_ (input C, input D, output Q);
  equivalence_flop _TECHMAP_REPLACE_ (.NEXT(D), .CLOCK(C), .RESET(1'b0), .STATE(Q));
endmodule

module \$_DFF_N_ (input C, input D, output Q);
  equivalence_flop _TECHMAP_REPLACE_ (.NEXT(D), .CLOCK(~C), .RESET(1'b0), .STATE(Q));
endmodule

// ----------------------------------------------------------------------------
// Reset to 0
// ----------------------------------------------------------------------------

module \$_DFF_PN0_ (input C, input D, input R, output Q);
  equivalence_flop _TECHMAP_REPLACE_ (.NEXT(D), .CLOCK(C), .RESET(~R), .STATE(Q));
endmodule

module \$_DFF_PP0_ (input C, input D, input R, output Q);
  equivalence_flop _TECHMAP_REPLACE_ (.NEXT(D), .CLOCK(C), .RESET(R), .STATE(Q));
endmodule

module \$_DFF_NN0_ (input C, input D, input R, output Q);
  equivalence_flop _TECHMAP_REPLACE_ (.NEXT(D), .CLOCK(~C), .RESET(~R), .STATE(Q));
endmodule

module \$_DFF_NP0_ (input C, input D, input R, output Q);
  equivalence_flop _TECHMAP_REPLACE_ (.NEXT(D), .CLOCK(~C), .RESET(R), .STATE(Q));
endmodule

// ----------------------------------------------------------------------------
// Reset to 1
// ----------------------------------------------------------------------------

module \$_DFF_PN1_ (input C, input D, input R, output Q);
  wire state;
  equivalence_flop _TECHMAP_REPLACE_ (.NEXT(~D), .CLOCK(C), .RESET(~R), .STATE(state));
  assign Q = ~state;
endmodule

module \$_DFF_PP1_ (input C, input D, input R, output Q);
  wire state;
  equivalence_flop _TECHMAP_REPLACE_ (.NEXT(~D), .CLOCK(C), .RESET(R), .STATE(state));
  assign Q = ~state;
endmodule

module \$_DFF_NN1_ (input C, input D, input R, output Q);
  wire state;
  equivalence_flop _TECHMAP_REPLACE_ (.NEXT(~D), .CLOCK(~C), .RESET(~R), .STATE(state));
  assign Q = ~state;
endmodule

module \$_DFF_NP1_ (input C, input D, input R, output Q);
  wire state;
  equivalence_flop _TECHMAP_REPLACE_ (.NEXT(~D), .CLOCK(~C), .RESET(R), .STATE(state));
  assign Q = ~state;
endmodule
