// -----------------------------------------------------------------------------
// pfe_slice_issue_queue.sv
// Writeback issue queue and link output register
// -----------------------------------------------------------------------------

module pfe_slice_issue_queue
  import pfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [1:0]            slice_id,
  input  logic                  link_open,

  // Line from the expander, joined with a free tag
  input  logic                  line_valid,
  input  logic [LINE_BITS-1:0]  line_address,
  input  logic [1:0]            line_channel,
  output logic                  line_ready,
  input  logic                  tag_valid,
  input  logic [TAG_BITS-1:0]   tag,
  output logic                  issue,

  // Writeback link
  output logic                  wb_valid,
  output logic [57:0]           wb_data,
  input  logic                  wb_ready,

  // Request transferred, one cycle after the link's edge
  output logic                  transfer_valid,
  output logic [TAG_BITS-1:0]   transfer_tag
);

  localparam int DEPTH        = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [TAG_BITS-1:0]  tag;
    logic [1:0]           channel;
    logic [LINE_BITS-1:0] address;
  } request_t;

  request_t                requests [DEPTH];
  request_t                head;
  request_t                output_request;
  logic [1:0]              output_slice;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   occupancy;
  logic [POINTER_BITS:0]   occupancy_next;
  logic                    room;
  logic                    queued;
  logic                    advance;
  logic                    pop;

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  assign line_ready = tag_valid && room;
  assign issue      = line_valid && line_ready;

  always_ff @(posedge clk) begin
    if (issue) begin
      requests[write_pointer] <= '{tag: tag, channel: line_channel, address: line_address};
    end
  end

  assign occupancy_next = occupancy + (POINTER_BITS+1)'(issue) - (POINTER_BITS+1)'(pop);
  assign queued         = occupancy != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      room          <= 1'b1;
    end else begin
      if (issue) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      occupancy <= occupancy_next;
      room      <= occupancy_next != (POINTER_BITS+1)'(DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // wb_ready reaches only the load of this register and the queue's read side.
  // The register loads whenever it is free, with or without a request, so that
  // its enable is wb_ready through one gate.
  assign head    = requests[read_pointer];
  assign advance = !wb_valid || wb_ready;
  assign pop     = advance && queued && link_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wb_valid <= 1'b0;
    end else if (advance) begin
      wb_valid <= queued && link_open;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      output_request <= head;
      output_slice   <= slice_id;
    end
  end

  // The opcode and zero fields above bit 57 are added by the top
  assign wb_data = {output_slice, output_request.tag, output_request.channel, output_request.address};

  // ---------------------------------------------------------------------------
  // Transfer record
  // ---------------------------------------------------------------------------

  // Delayed a cycle so an acknowledgment counts only from the cycle after the transfer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transfer_valid <= 1'b0;
    end else begin
      transfer_valid <= wb_valid && wb_ready;
    end
  end

  always_ff @(posedge clk) begin
    transfer_tag <= output_request.tag;
  end

endmodule
