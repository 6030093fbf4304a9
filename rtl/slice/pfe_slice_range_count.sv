// -----------------------------------------------------------------------------
// pfe_slice_range_count.sv
// This slice's first line and line count per flush
// -----------------------------------------------------------------------------

// A range covers four-line groups first_group to last_group. The slice owns
// one line in each of them, at offset slice ^ fold(group), and keeps it in the
// two end groups only where it lies inside the range.
module pfe_slice_range_count
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [1:0]             slice_id,

  // Broadcast command
  input  logic                   command_valid,
  input  logic [1:0]             command_op,
  input  logic [LINE_BITS-1:0]   command_address,
  input  logic [LENGTH_BITS-1:0] command_length,
  input  logic [GROUP_BITS-1:0]  command_group,

  // Command with this slice's share
  output logic                   entry_valid,
  output logic [1:0]             entry_op,
  output logic [LINE_BITS-3:0]   entry_start,
  output logic [LENGTH_BITS-1:0] entry_count,
  output logic                   entry_lines,
  output logic                   entry_last,
  output logic [GROUP_BITS-1:0]  entry_group,

  output logic                   busy
);

  localparam int GROUP_ADDRESS_BITS = LINE_BITS - 2;

  // ---------------------------------------------------------------------------
  // Span of the range
  // ---------------------------------------------------------------------------

  logic [LENGTH_BITS:0]          span;
  logic [LENGTH_BITS-2:0]        steps;
  logic [GROUP_ADDRESS_BITS-1:0] first_group;
  logic [GROUP_ADDRESS_BITS-1:0] last_group;
  logic [1:0]                    first_slot;

  assign span        = {1'b0, command_length} + (LENGTH_BITS+1)'(command_address[1:0]) - 1'b1;
  assign steps       = span[LENGTH_BITS:2];
  assign first_group = command_address[LINE_BITS-1:2];
  assign last_group  = first_group + GROUP_ADDRESS_BITS'(steps);
  assign first_slot  = slice_id ^ line_slice({first_group, 2'b00});

  logic                          split_valid;
  logic [1:0]                    split_op;
  logic [GROUP_ADDRESS_BITS-1:0] split_first_group;
  logic [GROUP_ADDRESS_BITS-1:0] split_last_group;
  logic [LENGTH_BITS-2:0]        split_steps;
  logic [1:0]                    split_first_offset;
  logic [1:0]                    split_last_offset;
  logic [1:0]                    split_first_slot;
  logic                          split_empty;
  logic [GROUP_BITS-1:0]         split_group;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= command_valid;
    end
  end

  // A configuration carries its value in the start field
  always_ff @(posedge clk) begin
    split_op           <= command_op;
    split_first_group  <= (command_op == BC_CONFIG) ? GROUP_ADDRESS_BITS'(command_address[15:0]) : first_group;
    split_last_group   <= last_group;
    split_steps        <= steps;
    split_first_offset <= command_address[1:0];
    split_last_offset  <= span[1:0];
    split_first_slot   <= first_slot;
    split_empty        <= (command_length == '0);
    split_group        <= command_group;
  end

  // ---------------------------------------------------------------------------
  // Share of this slice
  // ---------------------------------------------------------------------------

  logic [1:0]             last_slot;
  logic                   first_inside;
  logic                   last_inside;
  logic                   single_group;
  logic [LENGTH_BITS-1:0] count;

  assign last_slot    = slice_id ^ line_slice({split_last_group, 2'b00});
  assign first_inside = split_first_slot >= split_first_offset;
  assign last_inside  = last_slot <= split_last_offset;
  assign single_group = split_steps == '0;

  always_comb begin
    if (split_empty) begin
      count = '0;
    end else if (single_group) begin
      count = LENGTH_BITS'(first_inside && last_inside);
    end else begin
      count = LENGTH_BITS'(split_steps) - 1'b1 + LENGTH_BITS'(first_inside) + LENGTH_BITS'(last_inside);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_op    <= split_op;
    entry_count <= count;
    entry_lines <= count != '0;
    entry_last  <= count == LENGTH_BITS'(1);
    entry_group <= split_group;
    if (split_op == BC_FLUSH && !first_inside) begin
      entry_start <= split_first_group + 1'b1;
    end else begin
      entry_start <= split_first_group;
    end
  end

  assign busy = split_valid || entry_valid;

endmodule
