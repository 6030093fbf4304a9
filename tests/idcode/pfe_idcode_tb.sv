// -----------------------------------------------------------------------------
// pfe_idcode_tb.sv
// IDCODE fields from the top's parameters
// -----------------------------------------------------------------------------

module pfe_idcode_tb;

  timeunit 1ns;
  timeprecision 1ps;

  realtime            clk_period  = 1.111ns;
  localparam realtime RING_PERIOD = 5ns;
  localparam realtime TCK_PERIOD  = 20ns;

  // Values apart from the defaults, with no field equal to a shift of another
  localparam logic [15:0] PART         = 16'hC3A5;
  localparam logic [10:0] MANUFACTURER = 11'h5B6;
  localparam logic [3:0]  VERSION      = 4'h3;

  // Shifted in behind the IDCODE, to show the register's length
  localparam logic [31:0] FILL = 32'h6D2B_91E4;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         por_n      = 1'b0;
  logic         tck        = 1'b0;
  logic         tms        = 1'b1;
  logic         tdi        = 1'b0;

  logic         cmd_valid  = 1'b0;
  logic [127:0] cmd_data   = '0;
  logic [3:0]   wb_ready   = '1;
  logic [11:0]  ack_valid  = '0;
  logic [143:0] ack_data   = '0;
  logic         rec_ready  = 1'b1;
  logic [8:0]   ring_in    = '0;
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

  pfe_top #(
    .IDCODE_PART         (PART),
    .IDCODE_MANUFACTURER (MANUFACTURER)
  ) dut (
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
  // TAP access
  // ---------------------------------------------------------------------------

  // One tck cycle: drive on the falling edge, sample tdo on the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // ---------------------------------------------------------------------------
  // Field checks
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic check_bits(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      $error("%s reads %h, expected %h", name, got, expected);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  logic [63:0] data;
  logic        unused;

  initial begin
    // Resets
    repeat (8) @(posedge tck);
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    por_n      = 1'b1;
    repeat (4) @(posedge tck);

    // Test-Logic-Reset selects IDCODE: Run-Test/Idle, Select-DR, Capture-DR,
    // then 64 bits through Shift-DR, least significant first
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int index = 0; index < 64; index++) begin
      step(index == 63, index < 32 ? FILL[index] : 1'b0, data[index]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);

    check_bits("bit 0", 32'(data[0]), 32'd1);
    check_bits("manufacturer field", 32'(data[11:1]), 32'(MANUFACTURER));
    check_bits("part field", 32'(data[27:12]), 32'(PART));
    check_bits("version field", 32'(data[31:28]), 32'(VERSION));
    check_bits("tdi after 32 bits", data[63:32], FILL);

    if (errors == 0) begin
      $display("PASS: IDCODE %h, part %h and manufacturer %h in their fields", data[31:0], PART, MANUFACTURER);
    end
    $finish;
  end

endmodule
