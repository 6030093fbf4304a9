// -----------------------------------------------------------------------------
// pfe_slice_rotating_picker.sv
// Two-level rotating find-first over a registered vector
// -----------------------------------------------------------------------------

// Picks the first set bit after the last pick, wrapping to the lowest. The
// whole-group searches run on next_vector, as in pfe_slice_picker, and the
// search above the last pick within its own group runs on the caller's
// registered vector, so that the wide select of that group stays off the
// path through next_vector. A bit set in the cycle of a pick is therefore
// missed by that search once, and a set bit waits for at most WIDTH other
// picks.
module pfe_slice_rotating_picker #(
  parameter int WIDTH      = 256,
  parameter int GROUP      = 16,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [WIDTH-1:0]      vector,
  input  logic [WIDTH-1:0]      next_vector,
  output logic                  pick_valid,
  output logic [INDEX_BITS-1:0] pick_index
);

  localparam int GROUPS      = WIDTH / GROUP;
  localparam int GROUP_BITS  = $clog2(GROUP);
  localparam int SELECT_BITS = $clog2(GROUPS);

  logic [INDEX_BITS-1:0]  last_q;
  logic [INDEX_BITS-1:0]  last_next;
  logic [GROUPS-1:0]      all_found;
  logic [GROUP_BITS-1:0]  all_index [GROUPS];
  logic [GROUPS-1:0]      all_found_q;
  logic [GROUP_BITS-1:0]  all_index_q [GROUPS];
  logic [GROUP-1:0]       last_group_bits;
  logic [GROUP-1:0]       above_mask;
  logic                   above_found;
  logic [GROUP_BITS-1:0]  above_index;
  logic                   above_found_q;
  logic [GROUP_BITS-1:0]  above_index_q;
  logic [GROUPS-1:0]      later_groups;
  logic                   later_found;
  logic [SELECT_BITS-1:0] later_selected;
  logic [SELECT_BITS-1:0] all_selected;

  // ---------------------------------------------------------------------------
  // Last pick
  // ---------------------------------------------------------------------------

  // Reset starts the search after the highest index, so the first pick is the
  // lowest set bit
  assign last_next = pick_valid ? pick_index : last_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_q <= '1;
    end else begin
      last_q <= last_next;
    end
  end

  // ---------------------------------------------------------------------------
  // First level: every group whole, and the last pick's group above the pick
  // ---------------------------------------------------------------------------

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    pfe_slice_priority #(.WIDTH(GROUP)) u_all (
      .request (next_vector[group*GROUP +: GROUP]),
      .found   (all_found[group]),
      .index   (all_index[group])
    );
  end

  assign last_group_bits = vector[last_next[INDEX_BITS-1:GROUP_BITS]*GROUP +: GROUP];

  always_comb begin
    for (int bit_index = 0; bit_index < GROUP; bit_index++) begin
      above_mask[bit_index] = GROUP_BITS'(bit_index) > last_next[GROUP_BITS-1:0];
    end
  end

  pfe_slice_priority #(.WIDTH(GROUP)) u_above (
    .request (last_group_bits & above_mask),
    .found   (above_found),
    .index   (above_index)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      all_found_q   <= '0;
      all_index_q   <= '{default: '0};
      above_found_q <= 1'b0;
      above_index_q <= '0;
    end else begin
      all_found_q   <= all_found;
      all_index_q   <= all_index;
      above_found_q <= above_found;
      above_index_q <= above_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Second level: above the pick in its group, else the first later group,
  // else the first group
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      later_groups[group] = all_found_q[group] && SELECT_BITS'(group) > last_q[INDEX_BITS-1:GROUP_BITS];
    end
  end

  pfe_slice_priority #(.WIDTH(GROUPS)) u_select_later (
    .request (later_groups),
    .found   (later_found),
    .index   (later_selected)
  );

  pfe_slice_priority #(.WIDTH(GROUPS)) u_select_all (
    .request (all_found_q),
    .found   (pick_valid),
    .index   (all_selected)
  );

  always_comb begin
    if (above_found_q) begin
      pick_index = {last_q[INDEX_BITS-1:GROUP_BITS], above_index_q};
    end else if (later_found) begin
      pick_index = {later_selected, all_index_q[later_selected]};
    end else begin
      pick_index = {all_selected, all_index_q[all_selected]};
    end
  end

endmodule
