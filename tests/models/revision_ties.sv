// -----------------------------------------------------------------------------
// revision_ties.sv
// Tie cells of the grade's revision wrapper
// -----------------------------------------------------------------------------

// The slice's sign-off runs the engine bench with the top as RTL, and its
// simulations model only the kit cells of the slice's own RTL. The
// revision wrapper of the top instantiates these two, so they are modelled
// here with the kit's functions.

module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_R (
  output logic L
);

  assign L = 1'b0;

endmodule
