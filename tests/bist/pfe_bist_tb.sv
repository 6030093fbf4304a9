// -----------------------------------------------------------------------------
// pfe_bist_tb.sv
// March C- on every macro, started over the TAP
// -----------------------------------------------------------------------------

module pfe_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  realtime            clk_period  = 1.111ns;
  localparam realtime RING_PERIOD = 5ns;
  localparam realtime TCK_PERIOD  = 20ns;

  localparam int MACROS = 18;

  // TAP instructions and registers
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_BIST_START   = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS  = 4'b1001;
  localparam logic [31:0] IDCODE          = 32'h3F1E_0001;
  localparam int          STATUS_LENGTH   = 21;
  localparam int          STATUS_DONE     = 18;
  localparam int          STATUS_RUNNING  = 19;
  localparam int          STATUS_ANY_FAIL = 20;

  // The march waits out the quiet time after reset and then takes about
  // 2,600 core cycles on the largest macro. A poll takes 25 tck cycles.
  localparam int POLL_LIMIT = 400;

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

  // Run-Test/Idle through Shift-IR and Update-IR back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) begin
      step(index == 3, instruction[index], captured[index]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Run-Test/Idle through Shift-DR and Update-DR back to Run-Test/Idle,
  // least significant bit first
  task automatic shift_dr(input logic [31:0] data, input int length, output logic [31:0] captured);
    logic unused;
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data[index], captured[index]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  logic [MACROS-1:0] expected;
  logic [3:0]        instruction;
  logic [31:0]       data;
  int                faulty;
  int                polls;
  int                errors = 0;
  logic              unused;

  initial begin
    expected = '0;
    if ($value$plusargs("expect_fail=%d", faulty)) begin
      if (faulty < 0 || faulty >= MACROS) begin
        $error("no macro %0d", faulty);
        errors++;
      end
      expected[faulty] = 1'b1;
    end

    // Resets
    repeat (8) @(posedge tck);
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    por_n      = 1'b1;
    repeat (4) @(posedge tck);

    // Test-Logic-Reset to Run-Test/Idle, then the identity
    step(1'b0, 1'b0, unused);
    shift_ir(IR_IDCODE, instruction);
    if (instruction !== IR_CAPTURE) begin
      $error("instruction register captured %b, expected %b", instruction, IR_CAPTURE);
      errors++;
    end
    shift_dr('0, 32, data);
    if (data !== IDCODE) begin
      $error("IDCODE reads %h, expected %h", data, IDCODE);
      errors++;
    end

    // Status before the run
    shift_ir(IR_BIST_STATUS, instruction);
    shift_dr('0, STATUS_LENGTH, data);
    if (data[STATUS_LENGTH-1:0] !== '0) begin
      $error("BIST_STATUS reads %b before the run", data[STATUS_LENGTH-1:0]);
      errors++;
    end

    // Start and poll until done
    shift_ir(IR_BIST_START, instruction);
    shift_dr(32'd1, 1, data);
    shift_ir(IR_BIST_STATUS, instruction);
    polls = 0;
    do begin
      shift_dr('0, STATUS_LENGTH, data);
      polls++;
      if (data[STATUS_DONE] !== 1'b1 && data[STATUS_ANY_FAIL] !== 1'b0 && errors == 0) begin
        $error("bit 20 reads %b before the run ended, status %b", data[STATUS_ANY_FAIL], data[STATUS_LENGTH-1:0]);
        errors++;
      end
    end while (data[STATUS_DONE] !== 1'b1 && polls < POLL_LIMIT);

    if (data[STATUS_DONE] !== 1'b1) begin
      $error("BIST not done after %0d polls, status %b", polls, data[STATUS_LENGTH-1:0]);
    end else if (data[STATUS_RUNNING] !== 1'b0) begin
      $error("BIST done but still running, status %b", data[STATUS_LENGTH-1:0]);
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (data[macro] !== expected[macro]) begin
          $error("macro %0d reports %s, expected %s", macro,
                 data[macro] === 1'b1 ? "fail" : data[macro] === 1'b0 ? "pass" : "unknown",
                 expected[macro] ? "fail" : "pass");
          errors++;
        end
      end
      if (data[STATUS_ANY_FAIL] !== |expected) begin
        $error("bit 20 reads %b, expected %b, status %b", data[STATUS_ANY_FAIL], |expected, data[STATUS_LENGTH-1:0]);
        errors++;
      end
      if (errors == 0) begin
        $display("PASS: BIST done after %0d polls, fail bits %b and bit 20 %b as expected", polls, data[MACROS-1:0],
                 data[STATUS_ANY_FAIL]);
      end
    end
    $finish;
  end

endmodule
