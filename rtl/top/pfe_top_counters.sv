// -----------------------------------------------------------------------------
// pfe_top_counters.sv
// Line, acknowledgment, command and record counters
// -----------------------------------------------------------------------------

module pfe_top_counters
  import pfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  // Events
  input  logic [SLICES-1:0]        retired,
  input  logic [SLICES-1:0][1:0]   error_acks,
  input  logic [SLICES-1:0][1:0]   stray_acks,
  input  logic                     bad_command,
  input  logic                     record_sent,
  input  logic                     record_error,
  input  logic [GROUP_BITS-1:0]    record_group,

  // Register values
  output logic [31:0]              lines,
  output logic [31:0]              records,
  output logic [31:0]              error_ack_count,
  output logic [31:0]              stray_ack_count,
  output logic [31:0]              bad_commands,
  output logic                     error_logged,
  output logic [GROUP_BITS-1:0]    error_group
);

  logic [2:0]            retired_sum;
  logic [3:0]            error_sum;
  logic [3:0]            stray_sum;
  logic                  bad_seen;
  logic                  record_seen;
  logic                  record_seen_error;
  logic [GROUP_BITS-1:0] record_seen_group;

  // Events are summed and registered first, so the wide adders start from flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retired_sum <= '0;
      error_sum   <= '0;
      stray_sum   <= '0;
      bad_seen    <= 1'b0;
      record_seen <= 1'b0;
    end else begin
      retired_sum <= 3'(retired[0]) + 3'(retired[1]) + 3'(retired[2]) + 3'(retired[3]);
      error_sum   <= 4'(error_acks[0]) + 4'(error_acks[1]) + 4'(error_acks[2]) + 4'(error_acks[3]);
      stray_sum   <= 4'(stray_acks[0]) + 4'(stray_acks[1]) + 4'(stray_acks[2]) + 4'(stray_acks[3]);
      bad_seen    <= bad_command;
      record_seen <= record_sent;
    end
  end

  always_ff @(posedge clk) begin
    record_seen_error <= record_error;
    record_seen_group <= record_group;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lines           <= '0;
      records         <= '0;
      error_ack_count <= '0;
      stray_ack_count <= '0;
      bad_commands    <= '0;
      error_logged    <= 1'b0;
      error_group     <= '0;
    end else begin
      lines           <= lines + 32'(retired_sum);
      records         <= records + 32'(record_seen);
      error_ack_count <= error_ack_count + 32'(error_sum);
      stray_ack_count <= stray_ack_count + 32'(stray_sum);
      bad_commands    <= bad_commands + 32'(bad_seen);
      if (record_seen && record_seen_error) begin
        error_logged <= 1'b1;
        error_group  <= record_seen_group;
      end
    end
  end

endmodule
