// -----------------------------------------------------------------------------
// pfe_slice_picker.sv
// Two-level find-first over a registered vector
// -----------------------------------------------------------------------------

// The first level runs on next_vector, the value the caller's vector takes at
// this edge, so its registers always match the vector and a pick made in the
// second level is never offered again. Reset gives the first level the result
// for the vector's reset value (all set or all clear) in its own registers, so
// the reset does not pass through the find-first.
module pfe_slice_picker #(
  parameter int WIDTH      = 256,
  parameter int GROUP      = 16,
  parameter bit RESET_SET  = 1'b0,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [WIDTH-1:0]      next_vector,
  output logic                  pick_valid,
  output logic [INDEX_BITS-1:0] pick_index
);

  localparam int GROUPS      = WIDTH / GROUP;
  localparam int GROUP_BITS  = $clog2(GROUP);
  localparam int SELECT_BITS = $clog2(GROUPS);

  logic [GROUPS-1:0]     group_found;
  logic [GROUP_BITS-1:0] group_index [GROUPS];
  logic [GROUPS-1:0]     group_found_q;
  logic [GROUP_BITS-1:0] group_index_q [GROUPS];
  logic [SELECT_BITS-1:0] selected;

  // First level, one find-first per group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    pfe_slice_priority #(.WIDTH(GROUP)) u_group (
      .request (next_vector[group*GROUP +: GROUP]),
      .found   (group_found[group]),
      .index   (group_index[group])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_found_q <= {GROUPS{RESET_SET}};
      group_index_q <= '{default: '0};
    end else begin
      group_found_q <= group_found;
      group_index_q <= group_index;
    end
  end

  // Second level, across the groups
  pfe_slice_priority #(.WIDTH(GROUPS)) u_select (
    .request (group_found_q),
    .found   (pick_valid),
    .index   (selected)
  );

  assign pick_index = {selected, group_index_q[selected]};

endmodule
