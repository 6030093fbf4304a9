// -----------------------------------------------------------------------------
// pfe_slice_retire.sv
// Retire pipeline and range scoreboard
// -----------------------------------------------------------------------------

module pfe_slice_retire
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // Range accepted
  input  logic                   accept,
  input  logic [RANGE_BITS-1:0]  accept_word,

  // Retire pick
  input  logic                   pick_valid,
  input  logic [TAG_BITS-1:0]    pick_tag,

  // Tag table read
  output logic                   tag_read_enable0,
  output logic                   tag_read_enable1,
  output logic [6:0]             tag_read_address,
  input  logic [RANGE_BITS-1:0]  tag_word0,
  input  logic [RANGE_BITS-1:0]  tag_word1,

  // Error bit of the tag in R1
  output logic [TAG_BITS-1:0]    error_tag,
  input  logic                   error_bit,

  // Count macros
  output logic                   count_read_enable,
  output logic [RANGE_BITS-1:0]  count_read_address,
  input  logic [LENGTH_BITS-1:0] issued_total,
  input  logic [GROUP_BITS-1:0]  issued_group,
  input  logic [LENGTH_BITS-1:0] acked_remaining,
  output logic                   acked_write_enable,
  output logic [RANGE_BITS-1:0]  acked_write_address,
  output logic [63:0]            acked_write_data,

  // Returned tag and range word
  output logic                   tag_release,
  output logic [TAG_BITS-1:0]    tag_release_index,
  output logic                   word_release,
  output logic [RANGE_BITS-1:0]  word_release_index,

  // Range completed, toward the group counters
  output logic                   complete_valid,
  output logic [GROUP_BITS-1:0]  complete_group,
  output logic                   complete_error,

  output logic                   retired
);

  // ---------------------------------------------------------------------------
  // R0, pick addresses the tag table
  // ---------------------------------------------------------------------------

  assign tag_read_enable0 = pick_valid && !pick_tag[7];
  assign tag_read_enable1 = pick_valid && pick_tag[7];
  assign tag_read_address = pick_tag[6:0];

  logic                r1_valid;
  logic [TAG_BITS-1:0] r1_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_tag <= pick_tag;
  end

  // ---------------------------------------------------------------------------
  // R1, tag-table data addresses both count macros
  // ---------------------------------------------------------------------------

  logic [RANGE_BITS-1:0] r1_word;

  assign r1_word            = r1_tag[7] ? tag_word1 : tag_word0;
  assign count_read_enable  = r1_valid;
  assign count_read_address = r1_word;
  assign error_tag          = r1_tag;

  logic                  r2_valid;
  logic [TAG_BITS-1:0]   r2_tag;
  logic [RANGE_BITS-1:0] r2_word;
  logic                  r2_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_tag   <= r1_tag;
    r2_word  <= r1_word;
    r2_error <= error_bit;
  end

  // ---------------------------------------------------------------------------
  // R2, one-cycle count update
  // ---------------------------------------------------------------------------

  logic [RANGE_WORDS-1:0] first_q;
  logic [RANGE_WORDS-1:0] failed_q;
  logic                   r3_valid;
  logic [RANGE_BITS-1:0]  r3_word;
  logic [LENGTH_BITS-1:0] r3_remaining;
  logic [LENGTH_BITS-1:0] count;
  logic [LENGTH_BITS-1:0] remaining;
  logic                   done;

  // The macro returns the old word when the previous update wrote the same
  // address at the edge that read it, so that update is taken from r3.
  always_comb begin
    if (r3_valid && r3_word == r2_word) begin
      count = r3_remaining;
    end else if (first_q[r2_word]) begin
      count = issued_total;
    end else begin
      count = acked_remaining;
    end
  end

  assign remaining = count - 1'b1;
  assign done      = count == LENGTH_BITS'(1);

  assign acked_write_enable  = r2_valid;
  assign acked_write_address = r2_word;
  assign acked_write_data    = {{(64-LENGTH_BITS){1'b0}}, remaining};

  assign tag_release       = r2_valid;
  assign tag_release_index = r2_tag;
  assign retired           = r2_valid;

  // First-update and error flags per range word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_q <= '0;
    end else begin
      if (r2_valid) begin
        first_q[r2_word] <= 1'b0;
      end
      if (accept) begin
        first_q[accept_word] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid && r2_error) begin
      failed_q[r2_word] <= 1'b1;
    end
    if (accept) begin
      failed_q[accept_word] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r3_valid       <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      r3_valid       <= r2_valid;
      complete_valid <= r2_valid && done;
    end
  end

  always_ff @(posedge clk) begin
    r3_word        <= r2_word;
    r3_remaining   <= remaining;
    complete_group <= issued_group;
    complete_error <= failed_q[r2_word] || r2_error;
  end

  // ---------------------------------------------------------------------------
  // R3, completed range returns its word
  // ---------------------------------------------------------------------------

  assign word_release       = complete_valid;
  assign word_release_index = r3_word;

endmodule
