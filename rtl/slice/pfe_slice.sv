// -----------------------------------------------------------------------------
// pfe_slice.sv
// Flush slice: expander, tags, retire and groups
// -----------------------------------------------------------------------------

module pfe_slice
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             slice_id,

  // Broadcast from the top
  input  logic                   bc_valid,
  input  logic [1:0]             bc_op,
  input  logic [LINE_BITS-1:0]   bc_addr,
  input  logic [LENGTH_BITS-1:0] bc_len,
  input  logic [GROUP_BITS-1:0]  bc_group,
  output logic                   bc_credit,

  // Drain events and status toward the top
  output logic                   dr_valid,
  output logic [GROUP_BITS-1:0]  dr_group,
  output logic                   dr_error,
  output logic                   dr_retired,
  output logic [1:0]             dr_error_acks,
  output logic [1:0]             dr_stray_acks,
  output logic                   dr_busy,
  output logic                   dr_quiet,

  // Writeback link
  output logic                   wb_valid,
  output logic [95:0]            wb_data,
  input  logic                   wb_ready,

  // Acknowledgment links
  input  logic [2:0]             ack_valid,
  input  logic [35:0]            ack_data,

  // Memory BIST
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic [3:0]             bist_fail,

  // Scan
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [2:0]             scan_in,
  output logic [2:0]             scan_out
);

endmodule
