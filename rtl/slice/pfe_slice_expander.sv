// -----------------------------------------------------------------------------
// pfe_slice_expander.sv
// Range expander, one line of this slice per cycle
// -----------------------------------------------------------------------------

module pfe_slice_expander
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [1:0]             slice_id,

  // Accepted range
  input  logic                   push_valid,
  input  logic [LINE_BITS-3:0]   push_start,
  input  logic [LENGTH_BITS-1:0] push_count,
  input  logic                   push_last,
  input  logic [RANGE_BITS-1:0]  push_word,
  output logic                   space,

  // Line toward the issue queue
  output logic                   line_valid,
  output logic [LINE_BITS-1:0]   line_address,
  output logic [1:0]             line_channel,
  output logic [RANGE_BITS-1:0]  line_word,
  input  logic                   line_ready
);

  localparam int DEPTH              = 8;
  localparam int POINTER_BITS       = $clog2(DEPTH);
  localparam int GROUP_ADDRESS_BITS = LINE_BITS - 2;

  typedef struct packed {
    logic [GROUP_ADDRESS_BITS-1:0] start;
    logic [LENGTH_BITS-1:0]        count;
    logic                          last;
    logic [RANGE_BITS-1:0]         word;
  } range_t;

  // Sum of the base-4 digits, modulo 3
  function automatic logic [1:0] modulo3(input logic [GROUP_ADDRESS_BITS-1:0] value);
    logic [1:0] residue [32];
    logic [2:0] sum;
    for (int digit = 0; digit < 32; digit++) begin
      residue[digit] = 2'd0;
    end
    for (int digit = 0; digit < GROUP_ADDRESS_BITS / 2; digit++) begin
      residue[digit] = (value[2*digit +: 2] == 2'd3) ? 2'd0 : value[2*digit +: 2];
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int pair = 0; pair < width; pair++) begin
        sum = {1'b0, residue[2*pair]} + {1'b0, residue[2*pair+1]};
        residue[pair] = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
      end
    end
    return residue[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Waiting ranges, one clock gate per entry
  // ---------------------------------------------------------------------------

  range_t                  push_range;
  range_t                  ranges [DEPTH];
  range_t                  head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   occupancy;
  logic [POINTER_BITS:0]   occupancy_next;
  logic                    waiting;
  logic                    pop;

  assign push_range = '{start: push_start, count: push_count, last: push_last, word: push_word};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_range
    logic range_clk;

    pfe_clock_gate u_gate (
      .clk     (clk),
      .enable  (push_valid && write_pointer == POINTER_BITS'(slot)),
      .scan_en (scan_en),
      .gclk    (range_clk)
    );

    range_t range_q;

    always_ff @(posedge range_clk) begin
      range_q <= push_range;
    end

    assign ranges[slot] = range_q;
  end

  assign head           = ranges[read_pointer];
  assign waiting        = occupancy != '0;
  assign occupancy_next = occupancy + (POINTER_BITS+1)'(push_valid) - (POINTER_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      space         <= 1'b1;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      occupancy <= occupancy_next;
      space     <= occupancy_next != (POINTER_BITS+1)'(DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Walker
  // ---------------------------------------------------------------------------

  // The next range loads in the cycle that emits the last line of the current
  // one, so range boundaries cost no cycle.
  logic                          current_valid;
  logic [GROUP_ADDRESS_BITS-1:0] current_group;
  logic [LENGTH_BITS-1:0]        current_remaining;
  logic                          current_last;
  logic [RANGE_BITS-1:0]         current_word;
  logic                          walker_ready;
  logic                          emit;

  assign walker_ready = !line_valid || line_ready;
  assign emit         = current_valid && walker_ready;
  assign pop          = waiting && (!current_valid || (emit && current_last));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
    end else if (pop) begin
      current_valid <= 1'b1;
    end else if (emit && current_last) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      current_group     <= head.start;
      current_remaining <= head.count;
      current_last      <= head.last;
      current_word      <= head.word;
    end else if (emit) begin
      current_group     <= current_group + 1'b1;
      current_remaining <= current_remaining - 1'b1;
      current_last      <= current_remaining == LENGTH_BITS'(2);
    end
  end

  // ---------------------------------------------------------------------------
  // Line address and channel
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_valid <= 1'b0;
    end else if (walker_ready) begin
      line_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      line_address <= {current_group, slice_id ^ line_slice({current_group, 2'b00})};
      line_channel <= modulo3(current_group);
      line_word    <= current_word;
    end
  end

endmodule
