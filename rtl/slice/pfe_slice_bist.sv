// -----------------------------------------------------------------------------
// pfe_slice_bist.sv
// March C- engine for the slice's four macros
// -----------------------------------------------------------------------------

// March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) down(r0).
// Every write follows its read by one cycle, so a read never meets a write to
// the same word, and one idle cycle between elements lets the last write land.
module pfe_slice_bist (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail,

  // Shared macro ports
  output logic        bist_mode,
  output logic        read_enable,
  output logic [6:0]  read_address,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  input  logic [63:0] read_data [4]
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       start_q;
  logic       start_seen_q;
  logic       start;
  logic       engine_clk;

  logic       running_q;
  logic [2:0] element_q;
  logic [6:0] address_q;
  logic       gap_q;
  logic       write_pending_q;
  logic [6:0] write_address_q;
  logic       write_value_q;
  logic       compare_pending_q;
  logic       compare_value_q;

  logic       element_reads;
  logic       element_writes;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic [6:0] last_address;

  // ---------------------------------------------------------------------------
  // Start request
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q      <= 1'b0;
      start_seen_q <= 1'b0;
    end else begin
      start_q      <= bist_start;
      start_seen_q <= start_q;
    end
  end

  assign start = start_q && !start_seen_q && !running_q;

  // Idle between runs, so the engine's clock is gated
  pfe_clock_gate u_gate (
    .clk     (clk),
    .enable  (!reset_n || start_q || running_q || bist_done),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  // ---------------------------------------------------------------------------
  // Element decode
  // ---------------------------------------------------------------------------

  assign element_reads  = element_q != 3'd0;
  assign element_writes = element_q != LAST_ELEMENT;
  assign read_value     = element_q == 3'd2 || element_q == 3'd4;
  assign write_value    = element_q == 3'd1 || element_q == 3'd3;
  assign descending     = element_q >= 3'd3;
  assign last_address   = descending ? 7'd0 : 7'd127;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      running_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
    end else if (running_q && gap_q && element_q == LAST_ELEMENT) begin
      running_q <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (start) begin
      element_q <= 3'd0;
      address_q <= 7'd0;
      gap_q     <= 1'b0;
    end else if (running_q) begin
      if (!gap_q) begin
        if (address_q == last_address) begin
          gap_q <= 1'b1;
        end else if (descending) begin
          address_q <= address_q - 1'b1;
        end else begin
          address_q <= address_q + 1'b1;
        end
      end else begin
        gap_q     <= 1'b0;
        element_q <= element_q + 1'b1;
        address_q <= (element_q >= 3'd2) ? 7'd127 : 7'd0;
      end
    end
  end

  // Delayed write and compare
  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      write_pending_q   <= 1'b0;
      compare_pending_q <= 1'b0;
    end else begin
      write_pending_q   <= running_q && !gap_q && element_writes;
      compare_pending_q <= running_q && !gap_q && element_reads;
    end
  end

  always_ff @(posedge engine_clk) begin
    write_address_q <= address_q;
    write_value_q   <= write_value;
    compare_value_q <= read_value;
  end

  assign bist_mode     = running_q;
  assign read_enable   = running_q && !gap_q && element_reads;
  assign read_address  = address_q;
  assign write_enable  = write_pending_q;
  assign write_address = write_address_q;
  assign write_data    = {64{write_value_q}};

  // ---------------------------------------------------------------------------
  // Result, held until the start request falls
  // ---------------------------------------------------------------------------

  always_ff @(posedge engine_clk) begin
    if (!reset_n || !start_q || start) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      if (running_q && gap_q && element_q == LAST_ELEMENT) begin
        bist_done <= 1'b1;
      end
      for (int macro = 0; macro < 4; macro++) begin
        if (compare_pending_q && read_data[macro] != {64{compare_value_q}}) begin
          bist_fail[macro] <= 1'b1;
        end
      end
    end
  end

endmodule
