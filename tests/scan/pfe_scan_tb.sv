// -----------------------------------------------------------------------------
// pfe_scan_tb.sv
// Scan shift through every chain of a netlist
// -----------------------------------------------------------------------------

// The design is the slice, or the engine top with SCAN_TOP defined. The chain
// table comes from scripts/scan_chains.py.

module pfe_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_table.svh"

  // Shift at 100 MHz. scan_in changes just after the rising edge, and the
  // chains are sampled just before the next one, once the lockup latches
  // have passed the low phase.
  localparam realtime PERIOD      = 10ns;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam realtime SAMPLE_TIME = 9ns;

  // Bits shifted past the longest chain
  localparam int TAIL = 32;

  localparam int REPORT_LIMIT = 10;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic clk       = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en   = 1'b1;

`ifdef SCAN_TOP
  localparam int PORTS = 16;

  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;
  logic             tdo;
  logic             cmd_ready;
  logic [3:0]       wb_valid;
  logic [383:0]     wb_data;
  logic             rec_valid;
  logic [255:0]     rec_data;
  logic [51:0]      rec_addr;
  logic [8:0]       ring_out;

  // The ring clock shifts with the core clock, as in the shift mode's
  // constraints. The TAP is not scanned and is held in reset.
  pfe_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (clk),
    .ring_rst_n (1'b1),
    .por_n      (1'b0),
    .cmd_valid  (1'b0),
    .cmd_data   (128'b0),
    .cmd_ready  (cmd_ready),
    .wb_valid   (wb_valid),
    .wb_data    (wb_data),
    .wb_ready   (4'b0),
    .ack_valid  (12'b0),
    .ack_data   (144'b0),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_addr   (rec_addr),
    .rec_ready  (1'b0),
    .ring_in    (9'b0),
    .ring_out   (ring_out),
    .tck        (1'b0),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  localparam int PORTS = 3;

  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;
  logic             bc_credit;
  logic             dr_valid;
  logic [6:0]       dr_group;
  logic             dr_error;
  logic             dr_retired;
  logic [1:0]       dr_error_acks;
  logic [1:0]       dr_stray_acks;
  logic             dr_busy;
  logic             dr_quiet;
  logic             wb_valid;
  logic [57:0]      wb_data;
  logic             bist_done;
  logic [3:0]       bist_fail;

  pfe_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .slice_id      (2'd0),
    .bc_valid      (1'b0),
    .bc_op         (2'b0),
    .bc_addr       (46'b0),
    .bc_len        (10'b0),
    .bc_group      (7'b0),
    .bc_credit     (bc_credit),
    .dr_valid      (dr_valid),
    .dr_group      (dr_group),
    .dr_error      (dr_error),
    .dr_retired    (dr_retired),
    .dr_error_acks (dr_error_acks),
    .dr_stray_acks (dr_stray_acks),
    .dr_busy       (dr_busy),
    .dr_quiet      (dr_quiet),
    .wb_valid      (wb_valid),
    .wb_data       (wb_data),
    .wb_ready      (1'b0),
    .ack_valid     (3'b0),
    .ack_data      (36'b0),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  initial begin
    forever #(PERIOD / 2) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // A marker, then 0011 repeated. The marker differs from the repeated
  // pattern, so two flops swapped at any distance hold different bits at
  // some cycle.
  localparam logic [3:0] MARKER  = 4'b1011;
  localparam logic [3:0] PATTERN = 4'b1100;

  function automatic logic stream(input int index);
    return index < 4 ? MARKER[index] : PATTERN[(index - 4) % 4];
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and check
  // ---------------------------------------------------------------------------

  int failures    = 0;
  int output_bits = 0;
  int flop_bits   = 0;

  function automatic void mismatch(input string where, input int cycle, input logic seen, input logic expected);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("cycle %0d: %s is %b, expected %b", cycle, where, seen, expected);
    end
  endfunction

  initial begin
    logic expected;
    int   flop;

    for (int cycle = 0; cycle < LONGEST + TAIL; cycle++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[CHAIN_IN[chain]] = stream(cycle);
      end

      #(SAMPLE_TIME - DRIVE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin

        // The bit that entered CHAIN_LENGTH cycles ago leaves the chain
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = stream(cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTS[chain];
          output_bits++;
          if (scan_out[CHAIN_OUT[chain]] !== expected) begin
            mismatch($sformatf("scan_out[%0d] of chain %s", CHAIN_OUT[chain], CHAIN_NAME[chain]),
                     cycle, scan_out[CHAIN_OUT[chain]], expected);
          end
        end

        // Every flop that the pattern has reached
        for (int position = 0; position < CHAIN_LENGTH[chain] && position <= cycle; position++) begin
          flop     = CHAIN_FIRST[chain] + position;
          expected = stream(cycle - position) ^ PARITY_BEFORE[flop];
          flop_bits++;
          if (probe[flop] !== expected) begin
            mismatch($sformatf("scan input of flop %0d of chain %s", position, CHAIN_NAME[chain]),
                     cycle, probe[flop], expected);
          end
        end
      end
    end

    if (output_bits == 0 || flop_bits == 0) begin
      $error("nothing was checked");
    end else if (failures > 0) begin
      $error("%0d wrong bits in %0d chains", failures, CHAINS);
    end else begin
      $display("PASS: %0d chains of up to %0d flops, %0d output bits and %0d flop bits checked",
               CHAINS, LONGEST, output_bits, flop_bits);
    end
    $finish;
  end

endmodule
