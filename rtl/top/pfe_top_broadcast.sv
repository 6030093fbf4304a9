// -----------------------------------------------------------------------------
// pfe_top_broadcast.sv
// Group numbering, slice credits and broadcast register
// -----------------------------------------------------------------------------

module pfe_top_broadcast
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // Queue head
  input  logic                   head_valid,
  input  logic                   head_fence,
  input  logic [51:0]            head_address,
  input  logic [31:0]            head_word,
  output logic                   head_pop,

  // Quiet time from the ring domain
  input  logic                   quiet_valid,
  input  logic [15:0]            quiet_cycles,

  // Credits returned by the slices
  input  logic [SLICES-1:0]      credit_return,

  // Fence-order table entry
  input  logic                   entry_ready,
  output logic                   entry_valid,
  output logic [GROUP_BITS-1:0]  entry_group,
  output logic [51:0]            entry_address,
  output logic [31:0]            entry_cookie,
  output logic [31:0]            entry_lines,

  // Broadcast bus
  output logic                   bc_valid,
  output logic [1:0]             bc_op,
  output logic [LINE_BITS-1:0]   bc_addr,
  output logic [LENGTH_BITS-1:0] bc_len,
  output logic [GROUP_BITS-1:0]  bc_group,

  output logic                   config_sent,
  output logic                   credits_full
);

  localparam int CREDIT_BITS = $clog2(BC_QUEUE_DEPTH + 1);

  logic [CREDIT_BITS-1:0] credits [SLICES];
  logic [SLICES-1:0]      credit_available;
  logic [SLICES-1:0]      credit_full;
  logic                   send_config;
  logic                   send_command;
  logic                   send;
  logic [GROUP_BITS-1:0]  open_group;
  logic [31:0]            open_lines;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credits[slice] <= CREDIT_BITS'(BC_QUEUE_DEPTH);
      end else begin
        credits[slice] <= credits[slice] - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return[slice]);
      end
    end

    assign credit_available[slice] = credits[slice] != '0;
    assign credit_full[slice]      = credits[slice] == CREDIT_BITS'(BC_QUEUE_DEPTH);
  end

  assign credits_full = &credit_full;

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  // The quiet time goes first after every reset, and no command before it
  assign send_config  = quiet_valid && !config_sent && &credit_available;
  assign send_command = config_sent && head_valid && &credit_available
                        && (!head_fence || entry_ready);
  assign send         = send_config || send_command;
  assign head_pop     = send_command;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_sent <= 1'b0;
    end else if (send_config) begin
      config_sent <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Open group
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_group <= '0;
      open_lines <= '0;
    end else if (send_command) begin
      if (head_fence) begin
        open_group <= open_group == GROUP_BITS'(FENCE_GROUPS - 1) ? '0 : open_group + 1'b1;
        open_lines <= '0;
      end else begin
        open_lines <= open_lines + 32'(head_word[LENGTH_BITS-1:0]);
      end
    end
  end

  assign entry_valid   = send_command && head_fence;
  assign entry_group   = open_group;
  assign entry_address = head_address;
  assign entry_cookie  = head_word;
  assign entry_lines   = open_lines;

  // ---------------------------------------------------------------------------
  // Broadcast register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send_config) begin
      bc_op    <= BC_CONFIG;
      bc_addr  <= LINE_BITS'(quiet_cycles);
      bc_len   <= '0;
      bc_group <= '0;
    end else if (send_command) begin
      bc_op    <= head_fence ? BC_FENCE : BC_FLUSH;
      bc_addr  <= head_address[LINE_BITS-1:0];
      bc_len   <= head_word[LENGTH_BITS-1:0];
      bc_group <= open_group;
    end
  end

endmodule
