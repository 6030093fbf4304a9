// -----------------------------------------------------------------------------
// pfe_revision.sv
// Revision field held in tie cells
// -----------------------------------------------------------------------------

module pfe_revision #(
  parameter int               WIDTH = 4,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // One tie cell for each bit, so that a metal change to a spare tie of the
  // other value sets the bit. The cells are RVT, the one flavour that the kit
  // gives simulation models for.
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    if (VALUE[index]) begin : g_tie
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (value[index])
      );
    end else begin : g_tie
      TIELOx1_ASAP7_75t_R u_tie (
        .L (value[index])
      );
    end
  end

endmodule
