// -----------------------------------------------------------------------------
// pfe_slice_priority.sv
// Lowest-index find-first as a balanced tree
// -----------------------------------------------------------------------------

module pfe_slice_priority #(
  parameter int WIDTH      = 16,
  parameter int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  if (WIDTH == 2) begin : g_leaf
    assign found = request[0] | request[1];
    assign index = INDEX_BITS'(!request[0]);
  end else begin : g_split
    localparam int HALF = WIDTH / 2;

    logic                  low_found;
    logic [INDEX_BITS-2:0] low_index;
    logic                  high_found;
    logic [INDEX_BITS-2:0] high_index;

    pfe_slice_priority #(.WIDTH(HALF)) u_low (
      .request (request[HALF-1:0]),
      .found   (low_found),
      .index   (low_index)
    );

    pfe_slice_priority #(.WIDTH(HALF)) u_high (
      .request (request[WIDTH-1:HALF]),
      .found   (high_found),
      .index   (high_index)
    );

    assign found = low_found | high_found;
    assign index = low_found ? {1'b0, low_index} : {1'b1, high_index};
  end

endmodule
