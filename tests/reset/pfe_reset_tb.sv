// -----------------------------------------------------------------------------
// pfe_reset_tb.sv
// Known control outputs through every reset
// -----------------------------------------------------------------------------

module pfe_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Clock periods, asynchronous to one another
  realtime            clk_period  = 1.111ns;
  localparam realtime RING_PERIOD = 5ns;
  localparam realtime TCK_PERIOD  = 20ns;

  // Cycles of its own clock after a domain's first reset ends, before its
  // outputs are checked
  localparam int SETTLE_CYCLES = 4;

  localparam int HOLD_CYCLES   = 3;
  localparam int REPORT_LIMIT  = 10;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         por_n      = 1'b0;
  logic         tck        = 1'b0;

  // Idle inputs
  logic         cmd_valid  = 1'b0;
  logic [127:0] cmd_data   = '0;
  logic [3:0]   wb_ready   = '1;
  logic [11:0]  ack_valid  = '0;
  logic [143:0] ack_data   = '0;
  logic         rec_ready  = 1'b1;
  logic [8:0]   ring_in    = '0;
  logic         tms        = 1'b1;
  logic         tdi        = 1'b0;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;

  logic         cmd_ready;
  logic [3:0]   wb_valid;
  logic [383:0] wb_data;
  logic         rec_valid;
  logic [255:0] rec_data;
  logic [51:0]  rec_addr;
  logic [8:0]   ring_out;
  logic         tdo;
  logic [15:0]  scan_out;

  pfe_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .por_n      (por_n),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .cmd_ready  (cmd_ready),
    .wb_valid   (wb_valid),
    .wb_data    (wb_data),
    .wb_ready   (wb_ready),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_addr   (rec_addr),
    .rec_ready  (rec_ready),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Start offsets keep the three clocks' edges apart
  initial begin
    // A speed grade's core period
    int period_ps;
    if ($value$plusargs("clk_period_ps=%d", period_ps)) begin
      if (period_ps <= 0) begin
        $fatal(1, "clk_period_ps=%0d is not a period", period_ps);
      end
      clk_period = period_ps * 1ps;
    end
    #0.3ns;
    forever #(clk_period / 2) clk = ~clk;
  end

  // A run given a period reports the one that the design sees
  initial begin
    realtime rise;
    if ($test$plusargs("clk_period_ps=")) begin
      @(posedge clk) rise = $realtime;
      @(posedge clk) $display("clk period %0d ps", int'(($realtime - rise) / 1ps));
    end
  end

  initial begin
    #1.7ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial begin
    #3.1ns;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  bit tap_checked  = 1'b0;
  int failures     = 0;
  int samples      = 0;

  function automatic void report(input string output_name, input string value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("%s is %s at %0t", output_name, value, $realtime);
    end
  endfunction

  // Core outputs are sampled in the middle of the cycle, away from the edge
  // that launches them
  always @(negedge clk) begin
    if (core_checked) begin
      samples++;
      if ($isunknown(cmd_ready)) report("cmd_ready", $sformatf("%b", cmd_ready));
      if ($isunknown(wb_valid))  report("wb_valid", $sformatf("%b", wb_valid));
      if ($isunknown(rec_valid)) report("rec_valid", $sformatf("%b", rec_valid));
    end
  end

  // The ring input is idle, so every bit of the ring output is checked
  always @(negedge ring_clk) begin
    if (ring_checked) begin
      samples++;
      if ($isunknown(ring_out)) report("ring_out", $sformatf("%b", ring_out));
    end
  end

  // tdo changes on the falling edge of tck
  always @(posedge tck) begin
    if (tap_checked) begin
      samples++;
      if ($isunknown(tdo)) report("tdo", $sformatf("%b", tdo));
    end
  end

  // ---------------------------------------------------------------------------
  // Reset sequence
  // ---------------------------------------------------------------------------

  task automatic release_core();
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    core_checked = 1'b1;
  endtask

  task automatic release_ring();
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    ring_checked = 1'b1;
  endtask

  task automatic release_tap();
    por_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge tck);
    tap_checked = 1'b1;
  endtask

  initial begin
    // Power-up: every reset low, then released one domain at a time
    repeat (8) @(posedge tck);
    #0.45ns;
    release_ring();
    repeat (40) @(posedge ring_clk);
    #0.2ns;
    release_core();
    repeat (1500) @(posedge clk);
    #0.7ns;
    release_tap();

    // TAP through Run-Test/Idle and back to Test-Logic-Reset by TMS
    @(negedge tck);
    tms = 1'b0;
    repeat (4) @(negedge tck);
    tms = 1'b1;
    repeat (6) @(negedge tck);

    // Each reset alone, the others running
    repeat (200) @(posedge clk);
    #0.2ns;
    rst_n = 1'b0;
    repeat (HOLD_CYCLES) @(posedge clk);
    #0.2ns;
    release_core();
    repeat (1500) @(posedge clk);

    #0.3ns;
    ring_rst_n = 1'b0;
    repeat (HOLD_CYCLES) @(posedge ring_clk);
    #0.3ns;
    release_ring();
    repeat (100) @(posedge ring_clk);

    #0.4ns;
    por_n = 1'b0;
    repeat (HOLD_CYCLES) @(posedge tck);
    #0.4ns;
    release_tap();
    repeat (40) @(posedge tck);

    // All three together, released in the reverse order of power-up, so
    // that the core runs while the ring is still in reset
    #0.5ns;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    por_n      = 1'b0;
    repeat (HOLD_CYCLES) @(posedge tck);
    #0.4ns;
    release_tap();
    #0.2ns;
    release_core();
    repeat (1500) @(posedge clk);
    #0.3ns;
    release_ring();
    repeat (1500) @(posedge clk);

    if (samples == 0) begin
      $error("no output was sampled");
    end else if (failures > 0) begin
      $error("%0d unknown control outputs", failures);
    end else begin
      $display("PASS: control outputs known in %0d samples through every reset", samples);
    end
    $finish;
  end

endmodule
