// -----------------------------------------------------------------------------
// pfe_slice.sv
// Flush slice: expander, tags, retire and groups
// -----------------------------------------------------------------------------

module pfe_slice
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             slice_id,

  // Broadcast from the top
  input  logic                   bc_valid,
  input  logic [1:0]             bc_op,
  input  logic [LINE_BITS-1:0]   bc_addr,
  input  logic [LENGTH_BITS-1:0] bc_len,
  input  logic [GROUP_BITS-1:0]  bc_group,
  output logic                   bc_credit,

  // Drain events and status toward the top
  output logic                   dr_valid,
  output logic [GROUP_BITS-1:0]  dr_group,
  output logic                   dr_error,
  output logic                   dr_retired,
  output logic [1:0]             dr_error_acks,
  output logic [1:0]             dr_stray_acks,
  output logic                   dr_busy,
  output logic                   dr_quiet,

  // Writeback link
  output logic                   wb_valid,
  output logic [57:0]            wb_data,
  input  logic                   wb_ready,

  // Acknowledgment links
  input  logic [2:0]             ack_valid,
  input  logic [35:0]            ack_data,

  // Memory BIST
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic [3:0]             bist_fail,

  // Scan
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [2:0]             scan_in,
  output logic [2:0]             scan_out
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // The synchronized reset is asserted at once, so it also holds every valid
  // and credit output low before the first clock edge of the reset.
  logic reset_n;

  pfe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic                                 bc_valid_q;
  logic [1:0]                           bc_op_q;
  logic [LINE_BITS-1:0]                 bc_addr_q;
  logic [LENGTH_BITS-1:0]               bc_len_q;
  logic [GROUP_BITS-1:0]                bc_group_q;
  logic [SLICE_CHANNELS-1:0]            ack_valid_q;
  logic [SLICE_CHANNELS-1:0][11:0]      ack_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_valid_q  <= 1'b0;
      ack_valid_q <= '0;
    end else begin
      bc_valid_q  <= bc_valid;
      ack_valid_q <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_op_q    <= bc_op;
    bc_addr_q  <= bc_addr;
    bc_len_q   <= bc_len;
    bc_group_q <= bc_group;
    ack_data_q <= ack_data;
  end

  // ---------------------------------------------------------------------------
  // Command queue and range acceptance
  // ---------------------------------------------------------------------------

  logic                   entry_valid;
  logic [1:0]             entry_op;
  logic [LINE_BITS-3:0]   entry_start;
  logic [LENGTH_BITS-1:0] entry_count;
  logic                   entry_lines;
  logic                   entry_last;
  logic [GROUP_BITS-1:0]  entry_group;
  logic                   counting;

  pfe_slice_range_count u_range_count (
    .clk             (clk),
    .reset_n         (reset_n),
    .slice_id        (slice_id),
    .command_valid   (bc_valid_q),
    .command_op      (bc_op_q),
    .command_address (bc_addr_q),
    .command_length  (bc_len_q),
    .command_group   (bc_group_q),
    .entry_valid     (entry_valid),
    .entry_op        (entry_op),
    .entry_start     (entry_start),
    .entry_count     (entry_count),
    .entry_lines     (entry_lines),
    .entry_last      (entry_last),
    .entry_group     (entry_group),
    .busy            (counting)
  );

  logic                   word_valid;
  logic [RANGE_BITS-1:0]  word;
  logic                   range_space;
  logic                   accept;
  logic [LINE_BITS-3:0]   accept_start;
  logic [LENGTH_BITS-1:0] accept_count;
  logic                   accept_last;
  logic [GROUP_BITS-1:0]  accept_group;
  logic                   config_valid;
  logic [15:0]            config_value;
  logic                   add_valid;
  logic                   close_valid;
  logic [GROUP_BITS-1:0]  event_group;
  logic                   credit;
  logic                   queue_empty;

  pfe_slice_command_queue u_command_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .push_valid   (entry_valid),
    .push_op      (entry_op),
    .push_start   (entry_start),
    .push_count   (entry_count),
    .push_lines   (entry_lines),
    .push_last    (entry_last),
    .push_group   (entry_group),
    .word_ready   (word_valid),
    .range_space  (range_space),
    .accept       (accept),
    .accept_start (accept_start),
    .accept_count (accept_count),
    .accept_last  (accept_last),
    .accept_group (accept_group),
    .config_valid (config_valid),
    .config_value (config_value),
    .add_valid    (add_valid),
    .close_valid  (close_valid),
    .event_group  (event_group),
    .credit       (credit),
    .empty        (queue_empty)
  );

  logic                  word_release;
  logic [RANGE_BITS-1:0] word_release_index;

  pfe_slice_allocator #(.ENTRIES(RANGE_WORDS)) u_word_allocator (
    .clk           (clk),
    .reset_n       (reset_n),
    .hold_valid    (word_valid),
    .hold_index    (word),
    .take          (accept),
    .release_valid (word_release),
    .release_index (word_release_index)
  );

  logic link_open;

  pfe_slice_quiet_timer u_quiet_timer (
    .clk          (clk),
    .reset_n      (reset_n),
    .config_valid (config_valid),
    .config_value (config_value),
    .link_open    (link_open)
  );

  // ---------------------------------------------------------------------------
  // Expander, tags and issue queue
  // ---------------------------------------------------------------------------

  logic                  line_valid;
  logic [LINE_BITS-1:0]  line_address;
  logic [1:0]            line_channel;
  logic [RANGE_BITS-1:0] line_word;
  logic                  line_ready;

  pfe_slice_expander u_expander (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .slice_id     (slice_id),
    .push_valid   (accept),
    .push_start   (accept_start),
    .push_count   (accept_count),
    .push_last    (accept_last),
    .push_word    (word),
    .space        (range_space),
    .line_valid   (line_valid),
    .line_address (line_address),
    .line_channel (line_channel),
    .line_word    (line_word),
    .line_ready   (line_ready)
  );

  logic                tag_valid;
  logic [TAG_BITS-1:0] tag;
  logic                issue;
  logic                tag_release;
  logic [TAG_BITS-1:0] tag_release_index;

  pfe_slice_allocator #(.ENTRIES(TAGS)) u_tag_allocator (
    .clk           (clk),
    .reset_n       (reset_n),
    .hold_valid    (tag_valid),
    .hold_index    (tag),
    .take          (issue),
    .release_valid (tag_release),
    .release_index (tag_release_index)
  );

  logic                wb_valid_q;
  logic                transfer_valid;
  logic [TAG_BITS-1:0] transfer_tag;

  pfe_slice_issue_queue u_issue_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .slice_id       (slice_id),
    .link_open      (link_open),
    .line_valid     (line_valid),
    .line_address   (line_address),
    .line_channel   (line_channel),
    .line_ready     (line_ready),
    .tag_valid      (tag_valid),
    .tag            (tag),
    .issue          (issue),
    .wb_valid       (wb_valid_q),
    .wb_data        (wb_data),
    .wb_ready       (wb_ready),
    .transfer_valid (transfer_valid),
    .transfer_tag   (transfer_tag)
  );

  assign wb_valid = wb_valid_q && reset_n;

  // ---------------------------------------------------------------------------
  // Acknowledgments and retire
  // ---------------------------------------------------------------------------

  logic                pick_valid;
  logic [TAG_BITS-1:0] pick_tag;
  logic [TAG_BITS-1:0] error_tag;
  logic                error_bit;
  logic [1:0]          error_count;
  logic [1:0]          stray_count;

  pfe_slice_ack_merger u_ack_merger (
    .clk            (clk),
    .reset_n        (reset_n),
    .link_open      (link_open),
    .ack_valid      (ack_valid_q),
    .ack_data       (ack_data_q),
    .transfer_valid (transfer_valid),
    .transfer_tag   (transfer_tag),
    .pick_valid     (pick_valid),
    .pick_tag       (pick_tag),
    .error_tag      (error_tag),
    .error_bit      (error_bit),
    .error_count    (error_count),
    .stray_count    (stray_count)
  );

  logic                   tag_read_enable0;
  logic                   tag_read_enable1;
  logic [6:0]             tag_read_address;
  logic [63:0]            tag_read_data0;
  logic [63:0]            tag_read_data1;
  logic                   count_read_enable;
  logic [RANGE_BITS-1:0]  count_read_address;
  logic [63:0]            issued_read_data;
  logic [63:0]            acked_read_data;
  logic                   acked_write_enable;
  logic [RANGE_BITS-1:0]  acked_write_address;
  logic [63:0]            acked_write_data;
  logic                   complete_valid;
  logic [GROUP_BITS-1:0]  complete_group;
  logic                   complete_error;
  logic                   retired;

  pfe_slice_retire u_retire (
    .clk                 (clk),
    .reset_n             (reset_n),
    .accept              (accept),
    .accept_word         (word),
    .pick_valid          (pick_valid),
    .pick_tag            (pick_tag),
    .tag_read_enable0    (tag_read_enable0),
    .tag_read_enable1    (tag_read_enable1),
    .tag_read_address    (tag_read_address),
    .tag_word0           (tag_read_data0[RANGE_BITS-1:0]),
    .tag_word1           (tag_read_data1[RANGE_BITS-1:0]),
    .error_tag           (error_tag),
    .error_bit           (error_bit),
    .count_read_enable   (count_read_enable),
    .count_read_address  (count_read_address),
    .issued_total        (issued_read_data[LENGTH_BITS-1:0]),
    .issued_group        (issued_read_data[LENGTH_BITS +: GROUP_BITS]),
    .acked_remaining     (acked_read_data[LENGTH_BITS-1:0]),
    .acked_write_enable  (acked_write_enable),
    .acked_write_address (acked_write_address),
    .acked_write_data    (acked_write_data),
    .tag_release         (tag_release),
    .tag_release_index   (tag_release_index),
    .word_release        (word_release),
    .word_release_index  (word_release_index),
    .complete_valid      (complete_valid),
    .complete_group      (complete_group),
    .complete_error      (complete_error),
    .retired             (retired)
  );

  // ---------------------------------------------------------------------------
  // Group counters and drain
  // ---------------------------------------------------------------------------

  logic dr_valid_q;
  logic groups_pending;

  pfe_slice_groups u_groups (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .add_valid      (add_valid),
    .close_valid    (close_valid),
    .event_group    (event_group),
    .complete_valid (complete_valid),
    .complete_group (complete_group),
    .complete_error (complete_error),
    .drain_valid    (dr_valid_q),
    .drain_group    (dr_group),
    .drain_error    (dr_error),
    .pending        (groups_pending)
  );

  assign dr_valid  = dr_valid_q && reset_n;
  assign bc_credit = credit && reset_n;

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  logic        bist_mode;
  logic        bist_read_enable;
  logic [6:0]  bist_read_address;
  logic        bist_write_enable;
  logic [6:0]  bist_write_address;
  logic [63:0] bist_write_data;
  logic [63:0] bist_read_data [4];

  pfe_slice_bist u_bist (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_mode     (bist_mode),
    .read_enable   (bist_read_enable),
    .read_address  (bist_read_address),
    .write_enable  (bist_write_enable),
    .write_address (bist_write_address),
    .write_data    (bist_write_data),
    .read_data     (bist_read_data)
  );

  assign bist_read_data[0] = issued_read_data;
  assign bist_read_data[1] = acked_read_data;
  assign bist_read_data[2] = tag_read_data0;
  assign bist_read_data[3] = tag_read_data1;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  // Issued counts, line total and group per range word
  pfe_regfile_128x64 u_issued_ram (
    .clk                (clk),
    .read_enable        (count_read_enable),
    .read_address       (count_read_address),
    .read_data          (issued_read_data),
    .write_enable       (accept),
    .write_address      (word),
    .write_data         (64'({accept_group, accept_count})),
    .bist_mode          (bist_mode),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  // Acknowledged counts, lines left per range word
  pfe_regfile_128x64 u_acked_ram (
    .clk                (clk),
    .read_enable        (count_read_enable),
    .read_address       (count_read_address),
    .read_data          (acked_read_data),
    .write_enable       (acked_write_enable),
    .write_address      (acked_write_address),
    .write_data         (acked_write_data),
    .bist_mode          (bist_mode),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  // Tag table banks, range word per tag
  pfe_regfile_128x64 u_tag_ram0 (
    .clk                (clk),
    .read_enable        (tag_read_enable0),
    .read_address       (tag_read_address),
    .read_data          (tag_read_data0),
    .write_enable       (issue && !tag[7]),
    .write_address      (tag[6:0]),
    .write_data         (64'(line_word)),
    .bist_mode          (bist_mode),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  pfe_regfile_128x64 u_tag_ram1 (
    .clk                (clk),
    .read_enable        (tag_read_enable1),
    .read_address       (tag_read_address),
    .read_data          (tag_read_data1),
    .write_enable       (issue && tag[7]),
    .write_address      (tag[6:0]),
    .write_data         (64'(line_word)),
    .bist_mode          (bist_mode),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  // ---------------------------------------------------------------------------
  // Status toward the top
  // ---------------------------------------------------------------------------

  // Lines and ranges in flight, for dr_busy
  logic [TAG_BITS:0]   tags_in_use;
  logic [RANGE_BITS:0] words_in_use;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tags_in_use  <= '0;
      words_in_use <= '0;
    end else begin
      tags_in_use  <= tags_in_use + (TAG_BITS+1)'(issue) - (TAG_BITS+1)'(tag_release);
      words_in_use <= words_in_use + (RANGE_BITS+1)'(accept) - (RANGE_BITS+1)'(word_release);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dr_retired    <= 1'b0;
      dr_error_acks <= '0;
      dr_stray_acks <= '0;
      dr_busy       <= 1'b0;
      dr_quiet      <= 1'b1;
    end else begin
      dr_retired    <= retired;
      dr_error_acks <= error_count;
      dr_stray_acks <= stray_count;
      dr_busy       <= bc_valid_q || counting || !queue_empty || add_valid || close_valid
                    || tags_in_use != '0 || words_in_use != '0 || complete_valid || groups_pending;
      dr_quiet      <= !link_open;
    end
  end

endmodule
