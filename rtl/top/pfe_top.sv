// -----------------------------------------------------------------------------
// pfe_top.sv
// Persistent-flush engine top level
// -----------------------------------------------------------------------------

module pfe_top
  import pfe_pkg::*;
#(
  // IDCODE fields set by chip integration
  parameter logic [15:0] IDCODE_PART         = TAP_PART,
  parameter logic [10:0] IDCODE_MANUFACTURER = TAP_MANUFACTURER
)
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          por_n,

  // Command
  input  logic          cmd_valid,
  input  logic [127:0]  cmd_data,
  output logic          cmd_ready,

  // Writeback links
  output logic [3:0]    wb_valid,
  output logic [383:0]  wb_data,
  input  logic [3:0]    wb_ready,

  // Acknowledgments
  input  logic [11:0]   ack_valid,
  input  logic [143:0]  ack_data,

  // Completion records
  output logic          rec_valid,
  output logic [255:0]  rec_data,
  output logic [51:0]   rec_addr,
  input  logic          rec_ready,

  // Register ring
  input  logic [8:0]    ring_in,
  output logic [8:0]    ring_out,

  // TAP
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,

  // Scan
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int STATUS_BITS = 5 * 32 + 1 + GROUP_BITS + 4;

  // Resets
  logic                              core_reset_n;
  logic                              ring_reset_n;
  logic                              tap_reset_n;

  // Broadcast
  logic                              bc_valid;
  logic [1:0]                        bc_op;
  logic [LINE_BITS-1:0]              bc_addr;
  logic [LENGTH_BITS-1:0]            bc_len;
  logic [GROUP_BITS-1:0]             bc_group;

  // Slice outputs
  logic [SLICES-1:0]                 slice_bc_credit;
  logic [SLICES-1:0]                 slice_dr_valid;
  logic [SLICES-1:0][GROUP_BITS-1:0] slice_dr_group;
  logic [SLICES-1:0]                 slice_dr_error;
  logic [SLICES-1:0]                 slice_dr_retired;
  logic [SLICES-1:0][1:0]            slice_dr_error_acks;
  logic [SLICES-1:0][1:0]            slice_dr_stray_acks;
  logic [SLICES-1:0]                 slice_dr_busy;
  logic [SLICES-1:0]                 slice_dr_quiet;
  logic [SLICES-1:0]                 slice_bist_done;
  logic [SLICES-1:0][3:0]            slice_bist_fail;

  // Registered slice outputs
  logic [SLICES-1:0]                 drain_valid;
  logic [SLICES-1:0][GROUP_BITS-1:0] drain_group;
  logic [SLICES-1:0]                 drain_error;
  logic [SLICES-1:0]                 retired;
  logic [SLICES-1:0][1:0]            error_acks;
  logic [SLICES-1:0][1:0]            stray_acks;
  logic [SLICES-1:0]                 busy;
  logic [SLICES-1:0]                 quiet;
  logic [SLICES-1:0]                 credit_return;
  logic [SLICES-1:0]                 bist_done;
  logic [SLICES-1:0][3:0]            bist_fail;

  // Intake and broadcast
  logic                              intake_open;
  logic                              intake_empty;
  logic                              fences_clear;
  logic                              bad_command;
  logic                              head_valid;
  logic                              head_fence;
  logic [51:0]                       head_address;
  logic [31:0]                       head_word;
  logic                              head_pop;
  logic                              config_sent;
  logic                              credits_full;

  // Fence tracker
  logic                              entry_ready;
  logic                              entry_valid;
  logic [GROUP_BITS-1:0]             entry_group;
  logic [51:0]                       entry_address;
  logic [31:0]                       entry_cookie;
  logic [31:0]                       entry_lines;
  logic                              release_valid;
  logic [31:0]                       release_cookie;
  logic [31:0]                       release_lines;
  logic [31:0]                       release_sequence;
  logic [GROUP_BITS-1:0]             release_group;
  logic                              release_error;
  logic [51:0]                       release_address;

  // Records
  logic                              record_space;
  logic                              record_sent;
  logic                              record_error;
  logic [GROUP_BITS-1:0]             record_group;
  logic                              records_empty;

  // Fence-order table
  logic                              table_enable;
  logic                              table_write;
  logic [7:0]                        table_address;
  logic [63:0]                       table_write_data;
  logic [63:0]                       table_read_data;

  // Record buffer
  logic                              buffer_enable;
  logic                              buffer_write;
  logic [5:0]                        buffer_address;
  logic [255:0]                      buffer_write_data;
  logic [255:0]                      buffer_read_data;

  // Counters and status
  logic [31:0]                       lines;
  logic [31:0]                       records;
  logic [31:0]                       error_ack_count;
  logic [31:0]                       stray_ack_count;
  logic [31:0]                       bad_commands;
  logic                              error_logged;
  logic [GROUP_BITS-1:0]             error_group;
  logic                              engine_idle;
  logic                              engine_ready;
  logic [STATUS_BITS-1:0]            status_values;
  logic                              status_request;
  logic [STATUS_BITS-1:0]            status_data;
  logic                              status_acknowledge;
  logic                              quiet_fetch;
  logic                              quiet_ready;
  logic [15:0]                       quiet_data;
  logic                              quiet_valid;
  logic [15:0]                       quiet_cycles;

  // BIST
  logic                              bist_request;
  logic                              bist_acknowledge;
  logic                              bist_start;
  logic                              bist_running;
  logic                              bist_complete;
  logic [MACROS-1:0]                 bist_result;
  logic                              bist_mode;
  logic                              bist_fence_enable;
  logic                              bist_fence_write;
  logic [7:0]                        bist_fence_address;
  logic [63:0]                       bist_fence_write_data;
  logic                              bist_record_enable;
  logic                              bist_record_write;
  logic [5:0]                        bist_record_address;
  logic [255:0]                      bist_record_write_data;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  pfe_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  pfe_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  pfe_reset_sync u_tap_reset (
    .clk       (tck),
    .rst_in_n  (por_n),
    .test_mode (test_mode),
    .rst_out_n (tap_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Command intake and broadcast
  // ---------------------------------------------------------------------------

  pfe_top_intake u_intake (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_ready    (cmd_ready),
    .intake_open  (intake_open),
    .record_sent  (record_sent),
    .head_valid   (head_valid),
    .head_fence   (head_fence),
    .head_address (head_address),
    .head_word    (head_word),
    .head_pop     (head_pop),
    .bad_command  (bad_command),
    .empty        (intake_empty),
    .fences_clear (fences_clear)
  );

  pfe_top_broadcast u_broadcast (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .head_valid    (head_valid),
    .head_fence    (head_fence),
    .head_address  (head_address),
    .head_word     (head_word),
    .head_pop      (head_pop),
    .quiet_valid   (quiet_valid),
    .quiet_cycles  (quiet_cycles),
    .credit_return (credit_return),
    .entry_ready   (entry_ready),
    .entry_valid   (entry_valid),
    .entry_group   (entry_group),
    .entry_address (entry_address),
    .entry_cookie  (entry_cookie),
    .entry_lines   (entry_lines),
    .bc_valid      (bc_valid),
    .bc_op         (bc_op),
    .bc_addr       (bc_addr),
    .bc_len        (bc_len),
    .bc_group      (bc_group),
    .config_sent   (config_sent),
    .credits_full  (credits_full)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  // Fixed fields of the writeback requests
  for (genvar link = 0; link < SLICES; link++) begin : g_request_fields
    assign wb_data[96*link+95:96*link+58] = {28'd0, WB_CLEAN_PERSIST, 6'd0};
  end

  // Writeback and acknowledgment links pass straight through, because the
  // slices register them
  pfe_slice u_slice0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .slice_id      (2'd0),
    .bc_valid      (bc_valid),
    .bc_op         (bc_op),
    .bc_addr       (bc_addr),
    .bc_len        (bc_len),
    .bc_group      (bc_group),
    .bc_credit     (slice_bc_credit[0]),
    .dr_valid      (slice_dr_valid[0]),
    .dr_group      (slice_dr_group[0]),
    .dr_error      (slice_dr_error[0]),
    .dr_retired    (slice_dr_retired[0]),
    .dr_error_acks (slice_dr_error_acks[0]),
    .dr_stray_acks (slice_dr_stray_acks[0]),
    .dr_busy       (slice_dr_busy[0]),
    .dr_quiet      (slice_dr_quiet[0]),
    .wb_valid      (wb_valid[0]),
    .wb_data       (wb_data[57:0]),
    .wb_ready      (wb_ready[0]),
    .ack_valid     (ack_valid[2:0]),
    .ack_data      (ack_data[35:0]),
    .bist_start    (bist_start),
    .bist_done     (slice_bist_done[0]),
    .bist_fail     (slice_bist_fail[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2:0]),
    .scan_out      (scan_out[2:0])
  );

  pfe_slice u_slice1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .slice_id      (2'd1),
    .bc_valid      (bc_valid),
    .bc_op         (bc_op),
    .bc_addr       (bc_addr),
    .bc_len        (bc_len),
    .bc_group      (bc_group),
    .bc_credit     (slice_bc_credit[1]),
    .dr_valid      (slice_dr_valid[1]),
    .dr_group      (slice_dr_group[1]),
    .dr_error      (slice_dr_error[1]),
    .dr_retired    (slice_dr_retired[1]),
    .dr_error_acks (slice_dr_error_acks[1]),
    .dr_stray_acks (slice_dr_stray_acks[1]),
    .dr_busy       (slice_dr_busy[1]),
    .dr_quiet      (slice_dr_quiet[1]),
    .wb_valid      (wb_valid[1]),
    .wb_data       (wb_data[153:96]),
    .wb_ready      (wb_ready[1]),
    .ack_valid     (ack_valid[5:3]),
    .ack_data      (ack_data[71:36]),
    .bist_start    (bist_start),
    .bist_done     (slice_bist_done[1]),
    .bist_fail     (slice_bist_fail[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:3]),
    .scan_out      (scan_out[5:3])
  );

  pfe_slice u_slice2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .slice_id      (2'd2),
    .bc_valid      (bc_valid),
    .bc_op         (bc_op),
    .bc_addr       (bc_addr),
    .bc_len        (bc_len),
    .bc_group      (bc_group),
    .bc_credit     (slice_bc_credit[2]),
    .dr_valid      (slice_dr_valid[2]),
    .dr_group      (slice_dr_group[2]),
    .dr_error      (slice_dr_error[2]),
    .dr_retired    (slice_dr_retired[2]),
    .dr_error_acks (slice_dr_error_acks[2]),
    .dr_stray_acks (slice_dr_stray_acks[2]),
    .dr_busy       (slice_dr_busy[2]),
    .dr_quiet      (slice_dr_quiet[2]),
    .wb_valid      (wb_valid[2]),
    .wb_data       (wb_data[249:192]),
    .wb_ready      (wb_ready[2]),
    .ack_valid     (ack_valid[8:6]),
    .ack_data      (ack_data[107:72]),
    .bist_start    (bist_start),
    .bist_done     (slice_bist_done[2]),
    .bist_fail     (slice_bist_fail[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8:6]),
    .scan_out      (scan_out[8:6])
  );

  pfe_slice u_slice3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .slice_id      (2'd3),
    .bc_valid      (bc_valid),
    .bc_op         (bc_op),
    .bc_addr       (bc_addr),
    .bc_len        (bc_len),
    .bc_group      (bc_group),
    .bc_credit     (slice_bc_credit[3]),
    .dr_valid      (slice_dr_valid[3]),
    .dr_group      (slice_dr_group[3]),
    .dr_error      (slice_dr_error[3]),
    .dr_retired    (slice_dr_retired[3]),
    .dr_error_acks (slice_dr_error_acks[3]),
    .dr_stray_acks (slice_dr_stray_acks[3]),
    .dr_busy       (slice_dr_busy[3]),
    .dr_quiet      (slice_dr_quiet[3]),
    .wb_valid      (wb_valid[3]),
    .wb_data       (wb_data[345:288]),
    .wb_ready      (wb_ready[3]),
    .ack_valid     (ack_valid[11:9]),
    .ack_data      (ack_data[143:108]),
    .bist_start    (bist_start),
    .bist_done     (slice_bist_done[3]),
    .bist_fail     (slice_bist_fail[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:9]),
    .scan_out      (scan_out[11:9])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[15:12] = '0;

  pfe_top_drain u_drain (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .slice_dr_valid      (slice_dr_valid),
    .slice_dr_group      (slice_dr_group),
    .slice_dr_error      (slice_dr_error),
    .slice_dr_retired    (slice_dr_retired),
    .slice_dr_error_acks (slice_dr_error_acks),
    .slice_dr_stray_acks (slice_dr_stray_acks),
    .slice_dr_busy       (slice_dr_busy),
    .slice_dr_quiet      (slice_dr_quiet),
    .slice_bc_credit     (slice_bc_credit),
    .slice_bist_done     (slice_bist_done),
    .slice_bist_fail     (slice_bist_fail),
    .drain_valid         (drain_valid),
    .drain_group         (drain_group),
    .drain_error         (drain_error),
    .retired             (retired),
    .error_acks          (error_acks),
    .stray_acks          (stray_acks),
    .busy                (busy),
    .quiet               (quiet),
    .credit_return       (credit_return),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Fence tracker and completion records
  // ---------------------------------------------------------------------------

  pfe_top_tracker u_tracker (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .entry_valid      (entry_valid),
    .entry_group      (entry_group),
    .entry_address    (entry_address),
    .entry_cookie     (entry_cookie),
    .entry_lines      (entry_lines),
    .entry_ready      (entry_ready),
    .drain_valid      (drain_valid),
    .drain_group      (drain_group),
    .drain_error      (drain_error),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .record_space     (record_space),
    .release_valid    (release_valid),
    .release_cookie   (release_cookie),
    .release_lines    (release_lines),
    .release_sequence (release_sequence),
    .release_group    (release_group),
    .release_error    (release_error),
    .release_address  (release_address)
  );

  pfe_ram_256x64 u_fence_ram (
    .clk               (clk),
    .enable            (table_enable),
    .write_enable      (table_write),
    .address           (table_address),
    .write_data        (table_write_data),
    .read_data         (table_read_data),
    .bist_mode         (bist_mode),
    .bist_enable       (bist_fence_enable),
    .bist_write_enable (bist_fence_write),
    .bist_address      (bist_fence_address),
    .bist_write_data   (bist_fence_write_data)
  );

  pfe_top_records u_records (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .release_valid     (release_valid),
    .release_cookie    (release_cookie),
    .release_lines     (release_lines),
    .release_sequence  (release_sequence),
    .release_group     (release_group),
    .release_error     (release_error),
    .release_address   (release_address),
    .space             (record_space),
    .buffer_enable     (buffer_enable),
    .buffer_write      (buffer_write),
    .buffer_address    (buffer_address),
    .buffer_write_data (buffer_write_data),
    .buffer_read_data  (buffer_read_data),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_addr          (rec_addr),
    .rec_ready         (rec_ready),
    .sent              (record_sent),
    .sent_error        (record_error),
    .sent_group        (record_group),
    .empty             (records_empty)
  );

  pfe_ram_64x256 u_record_ram (
    .clk               (clk),
    .enable            (buffer_enable),
    .write_enable      (buffer_write),
    .address           (buffer_address),
    .write_data        (buffer_write_data),
    .read_data         (buffer_read_data),
    .bist_mode         (bist_mode),
    .bist_enable       (bist_record_enable),
    .bist_write_enable (bist_record_write),
    .bist_address      (bist_record_address),
    .bist_write_data   (bist_record_write_data)
  );

  // ---------------------------------------------------------------------------
  // Counters and status
  // ---------------------------------------------------------------------------

  pfe_top_counters u_counters (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .retired         (retired),
    .error_acks      (error_acks),
    .stray_acks      (stray_acks),
    .bad_command     (bad_command),
    .record_sent     (record_sent),
    .record_error    (record_error),
    .record_group    (record_group),
    .lines           (lines),
    .records         (records),
    .error_ack_count (error_ack_count),
    .stray_ack_count (stray_ack_count),
    .bad_commands    (bad_commands),
    .error_logged    (error_logged),
    .error_group     (error_group)
  );

  // Idle when nothing is queued, broadcast, outstanding in a slice or waiting
  // for release
  assign engine_idle  = intake_empty && !bc_valid && credits_full && !(|busy)
                        && fences_clear && records_empty;

  // BIST also waits for the quiet time after a reset to pass
  assign engine_ready = engine_idle && config_sent && !(|quiet);

  assign status_values = {lines, records, error_ack_count, stray_ack_count, bad_commands,
                          error_logged, error_group,
                          engine_idle, intake_open, bist_complete, bist_running};

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  pfe_top_crossing #(
    .STATUS_BITS (STATUS_BITS)
  ) u_crossing (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .status_values      (status_values),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge),
    .quiet_fetch        (quiet_fetch),
    .quiet_ready        (quiet_ready),
    .quiet_data         (quiet_data),
    .quiet_valid        (quiet_valid),
    .quiet_cycles       (quiet_cycles)
  );

  pfe_top_ring #(
    .STATUS_BITS (STATUS_BITS)
  ) u_ring (
    .ring_clk           (ring_clk),
    .reset_n            (ring_reset_n),
    .scan_en            (scan_en),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .core_reset_n       (core_reset_n),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge),
    .quiet_fetch        (quiet_fetch),
    .quiet_ready        (quiet_ready),
    .quiet_data         (quiet_data)
  );

  // ---------------------------------------------------------------------------
  // TAP and BIST
  // ---------------------------------------------------------------------------

  pfe_top_tap #(
    .IDCODE_PART         (IDCODE_PART),
    .IDCODE_MANUFACTURER (IDCODE_MANUFACTURER)
  ) u_tap (
    .tck              (tck),
    .reset_n          (tap_reset_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .bist_request     (bist_request),
    .bist_acknowledge (bist_acknowledge),
    .bist_running     (bist_running),
    .bist_done        (bist_complete),
    .bist_fail        (bist_result)
  );

  pfe_top_bist u_bist (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .bist_request      (bist_request),
    .bist_acknowledge  (bist_acknowledge),
    .engine_ready      (engine_ready),
    .intake_open       (intake_open),
    .bist_start        (bist_start),
    .slice_done        (bist_done),
    .slice_fail        (bist_fail),
    .running           (bist_running),
    .done              (bist_complete),
    .fail              (bist_result),
    .bist_mode         (bist_mode),
    .fence_enable      (bist_fence_enable),
    .fence_write       (bist_fence_write),
    .fence_address     (bist_fence_address),
    .fence_write_data  (bist_fence_write_data),
    .fence_read_data   (table_read_data),
    .record_enable     (bist_record_enable),
    .record_write      (bist_record_write),
    .record_address    (bist_record_address),
    .record_write_data (bist_record_write_data),
    .record_read_data  (buffer_read_data)
  );

endmodule
