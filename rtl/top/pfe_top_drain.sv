// -----------------------------------------------------------------------------
// pfe_top_drain.sv
// Registered drain, status and credit buses
// -----------------------------------------------------------------------------

module pfe_top_drain
  import pfe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,

  // From the slices
  input  logic [SLICES-1:0]                    slice_dr_valid,
  input  logic [SLICES-1:0][GROUP_BITS-1:0]    slice_dr_group,
  input  logic [SLICES-1:0]                    slice_dr_error,
  input  logic [SLICES-1:0]                    slice_dr_retired,
  input  logic [SLICES-1:0][1:0]               slice_dr_error_acks,
  input  logic [SLICES-1:0][1:0]               slice_dr_stray_acks,
  input  logic [SLICES-1:0]                    slice_dr_busy,
  input  logic [SLICES-1:0]                    slice_dr_quiet,
  input  logic [SLICES-1:0]                    slice_bc_credit,
  input  logic [SLICES-1:0]                    slice_bist_done,
  input  logic [SLICES-1:0][3:0]               slice_bist_fail,

  // Registered
  output logic [SLICES-1:0]                    drain_valid,
  output logic [SLICES-1:0][GROUP_BITS-1:0]    drain_group,
  output logic [SLICES-1:0]                    drain_error,
  output logic [SLICES-1:0]                    retired,
  output logic [SLICES-1:0][1:0]               error_acks,
  output logic [SLICES-1:0][1:0]               stray_acks,
  output logic [SLICES-1:0]                    busy,
  output logic [SLICES-1:0]                    quiet,
  output logic [SLICES-1:0]                    credit_return,
  output logic [SLICES-1:0]                    bist_done,
  output logic [SLICES-1:0][3:0]               bist_fail
);

  // Events and levels
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_valid   <= '0;
      retired       <= '0;
      error_acks    <= '0;
      stray_acks    <= '0;
      busy          <= '0;
      quiet         <= '0;
      credit_return <= '0;
      bist_done     <= '0;
    end else begin
      drain_valid   <= slice_dr_valid;
      retired       <= slice_dr_retired;
      error_acks    <= slice_dr_error_acks;
      stray_acks    <= slice_dr_stray_acks;
      busy          <= slice_dr_busy;
      quiet         <= slice_dr_quiet;
      credit_return <= slice_bc_credit;
      bist_done     <= slice_bist_done;
    end
  end

  // Data qualified by the events
  always_ff @(posedge clk) begin
    drain_group <= slice_dr_group;
    drain_error <= slice_dr_error;
    bist_fail   <= slice_bist_fail;
  end

endmodule
