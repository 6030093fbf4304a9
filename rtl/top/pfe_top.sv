// -----------------------------------------------------------------------------
// pfe_top.sv
// Persistent-flush engine top level
// -----------------------------------------------------------------------------

module pfe_top
  import pfe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          por_n,

  // Command
  input  logic          cmd_valid,
  input  logic [127:0]  cmd_data,
  output logic          cmd_ready,

  // Writeback links
  output logic [3:0]    wb_valid,
  output logic [383:0]  wb_data,
  input  logic [3:0]    wb_ready,

  // Acknowledgments
  input  logic [11:0]   ack_valid,
  input  logic [143:0]  ack_data,

  // Completion records
  output logic          rec_valid,
  output logic [255:0]  rec_data,
  output logic [51:0]   rec_addr,
  input  logic          rec_ready,

  // Register ring
  input  logic [8:0]    ring_in,
  output logic [8:0]    ring_out,

  // TAP
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,

  // Scan
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

endmodule
