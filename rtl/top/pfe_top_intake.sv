// -----------------------------------------------------------------------------
// pfe_top_intake.sv
// Command input register, decode and queue
// -----------------------------------------------------------------------------

module pfe_top_intake
  import pfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Command port
  input  logic                  cmd_valid,
  input  logic [127:0]          cmd_data,
  output logic                  cmd_ready,

  // Intake control
  input  logic                  intake_open,
  input  logic                  record_sent,

  // Queue head toward the broadcast
  output logic                  head_valid,
  output logic                  head_fence,
  output logic [51:0]           head_address,
  output logic [31:0]           head_word,
  input  logic                  head_pop,

  output logic                  bad_command,
  output logic                  empty,
  output logic                  fences_clear
);

  localparam int DEPTH        = 4;
  localparam int POINTER_BITS = $clog2(DEPTH + 1);
  localparam int WAITING_BITS = $clog2(DEPTH - 1);

  // A flush keeps its line address in address and its length in word. A fence
  // keeps its record address and cookie.
  typedef struct packed {
    logic        fence;
    logic [51:0] address;
    logic [31:0] word;
  } entry_t;

  logic                    ready_q;
  logic                    accept;
  logic                    accept_fence;

  logic                    input_valid;
  logic [1:0]              input_op;
  logic [31:0]             input_cookie;
  logic [57:0]             input_fields;
  logic                    input_flush;
  logic                    input_fence;
  logic                    input_move;
  logic                    push;
  entry_t                  push_entry;

  entry_t                  head;
  logic                    head_free;
  entry_t                  entries [DEPTH-1];
  entry_t                  oldest_waiting;
  logic [WAITING_BITS-1:0] write_pointer;
  logic [WAITING_BITS-1:0] read_pointer;
  logic [WAITING_BITS-1:0] waiting;
  logic                    waiting_push;
  logic                    waiting_pop;
  logic [POINTER_BITS-1:0] occupancy;
  logic [POINTER_BITS-1:0] occupancy_next;
  logic [POINTER_BITS:0]   held_early;
  logic                    room;

  logic                    fence_taken;
  logic                    record_taken;
  logic [GROUP_BITS-1:0]   fences_waiting;
  logic [GROUP_BITS-1:0]   fences_counted;
  logic                    fence_room;

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  // Ready is gated by the asynchronously asserted reset, so no command is taken
  // at an edge that the reset already reached
  assign cmd_ready    = ready_q && reset_n;
  assign accept       = cmd_valid && cmd_ready;
  assign accept_fence = accept && cmd_data[127:126] == OP_FENCE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else if (accept) begin
      input_valid <= 1'b1;
    end else if (input_move) begin
      input_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_op     <= cmd_data[127:126];
      input_cookie <= cmd_data[95:64];
      input_fields <= cmd_data[57:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  assign input_flush = input_op == OP_FLUSH && input_fields[57:48] != '0;
  assign input_fence = input_op == OP_FENCE;

  // Invalid commands leave at once, valid ones wait for room in the queue
  assign input_move  = input_valid && (!(input_flush || input_fence) || occupancy != POINTER_BITS'(DEPTH));
  assign push        = input_move && (input_flush || input_fence);
  assign bad_command = input_move && !(input_flush || input_fence);

  always_comb begin
    push_entry.fence = input_fence;
    if (input_fence) begin
      push_entry.address = input_fields[51:0];
      push_entry.word    = input_cookie;
    end else begin
      push_entry.address = {6'b0, input_fields[LINE_BITS-1:0]};
      push_entry.word    = {22'b0, input_fields[57:48]};
    end
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  // The oldest command sits in its own register, so the broadcast decision
  // starts from flops. The three others wait behind it in order.
  assign head_free      = !head_valid || head_pop;
  assign waiting_push   = push && !(head_free && waiting == '0);
  assign waiting_pop    = head_free && waiting != '0;
  assign occupancy      = POINTER_BITS'(waiting) + POINTER_BITS'(head_valid);
  assign occupancy_next = occupancy + POINTER_BITS'(push) - POINTER_BITS'(head_pop);

  always_ff @(posedge clk) begin
    if (waiting_push) begin
      entries[write_pointer] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      waiting       <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (waiting_push) begin
        write_pointer <= write_pointer == WAITING_BITS'(DEPTH - 2) ? '0 : write_pointer + 1'b1;
      end
      if (waiting_pop) begin
        read_pointer <= read_pointer == WAITING_BITS'(DEPTH - 2) ? '0 : read_pointer + 1'b1;
      end
      waiting <= waiting + WAITING_BITS'(waiting_push) - WAITING_BITS'(waiting_pop);
      if (head_free) begin
        head_valid <= push || waiting != '0;
      end
    end
  end

  // The pointers wrap at three, so the last arm also stands for the unused code
  always_comb begin
    case (read_pointer)
      2'd0:    oldest_waiting = entries[0];
      2'd1:    oldest_waiting = entries[1];
      default: oldest_waiting = entries[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (waiting_pop) begin
      head <= oldest_waiting;
    end else if (head_free && push) begin
      head <= push_entry;
    end
  end

  assign head_fence   = head.fence;
  assign head_address = head.address;
  assign head_word    = head.word;

  assign empty = !input_valid && occupancy == '0;

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Fences count from acceptance until their record has left, so the queue's
  // fences are counted too and the record buffer can never overflow. Both
  // events come from ports late in the cycle, so they are registered before
  // they are counted, and ready takes any command in flight for a fence.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fence_taken    <= 1'b0;
      record_taken   <= 1'b0;
      fences_waiting <= '0;
    end else begin
      fence_taken    <= accept_fence;
      record_taken   <= record_sent;
      fences_waiting <= fences_counted;
    end
  end

  assign fences_counted = fences_waiting + GROUP_BITS'(fence_taken) - GROUP_BITS'(record_taken);
  assign fences_clear   = fences_waiting == '0 && !fence_taken;
  assign fence_room     = accept ? fences_counted < GROUP_BITS'(FENCE_GROUPS - 2)
                                 : fences_counted < GROUP_BITS'(FENCE_GROUPS - 1);

  // The input register and the queue hold five commands between them
  assign held_early = (POINTER_BITS+1)'(occupancy_next) + (POINTER_BITS+1)'(input_valid && !input_move);
  assign room       = accept ? held_early < (POINTER_BITS+1)'(DEPTH) : held_early <= (POINTER_BITS+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= intake_open && room && fence_room;
    end
  end

endmodule
