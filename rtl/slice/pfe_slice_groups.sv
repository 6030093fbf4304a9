// -----------------------------------------------------------------------------
// pfe_slice_groups.sv
// Fence-group counters and drain events
// -----------------------------------------------------------------------------

module pfe_slice_groups
  import pfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Range added to a group, fence closing a group
  input  logic                  add_valid,
  input  logic                  close_valid,
  input  logic [GROUP_BITS-1:0] event_group,

  // Range completed
  input  logic                  complete_valid,
  input  logic [GROUP_BITS-1:0] complete_group,
  input  logic                  complete_error,

  // Drain event
  output logic                  drain_valid,
  output logic [GROUP_BITS-1:0] drain_group,
  output logic                  drain_error,

  output logic                  pending
);

  localparam int COUNT_BITS  = 8;
  localparam int SELECT_BITS = $clog2(FENCE_GROUPS);
  localparam int PADDED      = 1 << SELECT_BITS;

  logic [COUNT_BITS-1:0]   incomplete_q [FENCE_GROUPS];
  logic [FENCE_GROUPS-1:0] zero_q;
  logic [FENCE_GROUPS-1:0] closed_q;
  logic [FENCE_GROUPS-1:0] failed_q;
  logic [FENCE_GROUPS-1:0] ready;
  logic                    any_ready;
  logic [SELECT_BITS-1:0]  selected;
  logic                    groups_clk;

  // ---------------------------------------------------------------------------
  // Drain pick
  // ---------------------------------------------------------------------------

  // A closed group drains once its last range has completed, in any order
  assign ready = closed_q & zero_q;

  pfe_slice_priority #(.WIDTH(PADDED)) u_drain_pick (
    .request (PADDED'(ready)),
    .found   (any_ready),
    .index   (selected)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= any_ready;
    end
  end

  always_ff @(posedge clk) begin
    drain_group <= GROUP_BITS'(selected);
    drain_error <= any_ready && failed_q[selected];
  end

  assign pending = |closed_q;

  // ---------------------------------------------------------------------------
  // Counters, clocked only when an event arrives
  // ---------------------------------------------------------------------------

  pfe_clock_gate u_gate (
    .clk     (clk),
    .enable  (!reset_n || add_valid || close_valid || complete_valid || any_ready),
    .scan_en (scan_en),
    .gclk    (groups_clk)
  );

  for (genvar group = 0; group < FENCE_GROUPS; group++) begin : g_group
    logic added;
    logic completed;
    logic closed;
    logic drained;

    assign added     = add_valid && event_group == GROUP_BITS'(group);
    assign closed    = close_valid && event_group == GROUP_BITS'(group);
    assign completed = complete_valid && complete_group == GROUP_BITS'(group);
    assign drained   = any_ready && selected == SELECT_BITS'(group);

    always_ff @(posedge groups_clk) begin
      if (!reset_n) begin
        incomplete_q[group] <= '0;
        zero_q[group]       <= 1'b1;
      end else if (added && !completed) begin
        incomplete_q[group] <= incomplete_q[group] + 1'b1;
        zero_q[group]       <= 1'b0;
      end else if (completed && !added) begin
        incomplete_q[group] <= incomplete_q[group] - 1'b1;
        zero_q[group]       <= incomplete_q[group] == COUNT_BITS'(1);
      end
    end

    always_ff @(posedge groups_clk) begin
      if (!reset_n || drained) begin
        closed_q[group] <= 1'b0;
        failed_q[group] <= 1'b0;
      end else begin
        if (closed) begin
          closed_q[group] <= 1'b1;
        end
        if (completed && complete_error) begin
          failed_q[group] <= 1'b1;
        end
      end
    end
  end

endmodule
