// -----------------------------------------------------------------------------
// pfe_slice_command_queue.sv
// Broadcast command queue, acceptance and credits
// -----------------------------------------------------------------------------

module pfe_slice_command_queue
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // Counted commands
  input  logic                   push_valid,
  input  logic [1:0]             push_op,
  input  logic [LINE_BITS-3:0]   push_start,
  input  logic [LENGTH_BITS-1:0] push_count,
  input  logic                   push_lines,
  input  logic                   push_last,
  input  logic [GROUP_BITS-1:0]  push_group,

  // Resources a flush needs
  input  logic                   word_ready,
  input  logic                   range_space,

  // Flush taken with lines in this slice
  output logic                   accept,
  output logic [LINE_BITS-3:0]   accept_start,
  output logic [LENGTH_BITS-1:0] accept_count,
  output logic                   accept_last,
  output logic [GROUP_BITS-1:0]  accept_group,

  // Quiet time
  output logic                   config_valid,
  output logic [15:0]            config_value,

  // Group events, one cycle after the command left
  output logic                   add_valid,
  output logic                   close_valid,
  output logic [GROUP_BITS-1:0]  event_group,

  output logic                   credit,
  output logic                   empty
);

  localparam int DEPTH        = BC_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [1:0]             op;
    logic [LINE_BITS-3:0]   start;
    logic [LENGTH_BITS-1:0] count;
    logic                   lines;
    logic                   last;
    logic [GROUP_BITS-1:0]  group;
  } entry_t;

  entry_t                  push_entry;
  entry_t                  entries [DEPTH];
  entry_t                  head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   occupancy;
  logic                    pop;

  assign push_entry = '{op: push_op, start: push_start, count: push_count,
                        lines: push_lines, last: push_last, group: push_group};

  // ---------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // ---------------------------------------------------------------------------

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_clk;

    pfe_clock_gate u_gate (
      .clk     (clk),
      .enable  (push_valid && write_pointer == POINTER_BITS'(slot)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    entry_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entries[slot] = entry_q;
  end

  // The top spends a credit per broadcast, so the queue never overflows
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      occupancy <= occupancy + (POINTER_BITS+1)'(push_valid) - (POINTER_BITS+1)'(pop);
    end
  end

  assign empty = occupancy == '0;

  // ---------------------------------------------------------------------------
  // Head of the queue
  // ---------------------------------------------------------------------------

  // A flush with lines here waits for a range word and room in the expander
  assign head   = entries[read_pointer];
  assign accept = !empty && head.op == BC_FLUSH && head.lines && word_ready && range_space;
  assign pop    = !empty && (head.op != BC_FLUSH || !head.lines || (word_ready && range_space));

  assign accept_start = head.start;
  assign accept_count = head.count;
  assign accept_last  = head.last;
  assign accept_group = head.group;

  assign config_valid = !empty && head.op == BC_CONFIG;
  assign config_value = head.start[15:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit      <= 1'b0;
      add_valid   <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      credit      <= pop;
      add_valid   <= accept;
      close_valid <= !empty && head.op == BC_FENCE;
    end
  end

  always_ff @(posedge clk) begin
    event_group <= head.group;
  end

endmodule
