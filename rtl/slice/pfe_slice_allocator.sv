// -----------------------------------------------------------------------------
// pfe_slice_allocator.sv
// Free list with one entry held ready
// -----------------------------------------------------------------------------

// The held entry is taken off the free vector when it is loaded, so a take
// and the next pick never see the same entry.
module pfe_slice_allocator #(
  parameter int ENTRIES    = 256,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  reset_n,

  // Entry held for the next user
  output logic                  hold_valid,
  output logic [INDEX_BITS-1:0] hold_index,
  input  logic                  take,

  // Entry returned
  input  logic                  release_valid,
  input  logic [INDEX_BITS-1:0] release_index
);

  logic [ENTRIES-1:0]    free_q;
  logic [ENTRIES-1:0]    free_next;
  logic                  pick_valid;
  logic [INDEX_BITS-1:0] pick_index;
  logic                  load;

  assign load = (!hold_valid || take) && pick_valid;

  // Next free vector
  always_comb begin
    free_next = free_q;
    if (load) begin
      free_next[pick_index] = 1'b0;
    end
    if (release_valid) begin
      free_next[release_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_q <= '1;
    end else begin
      free_q <= free_next;
    end
  end

  pfe_slice_picker #(.WIDTH(ENTRIES), .RESET_SET(1'b1)) u_picker (
    .clk         (clk),
    .reset_n     (reset_n),
    .next_vector (free_next),
    .pick_valid  (pick_valid),
    .pick_index  (pick_index)
  );

  // Held entry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else if (load) begin
      hold_valid <= 1'b1;
    end else if (take) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hold_index <= pick_index;
    end
  end

endmodule
