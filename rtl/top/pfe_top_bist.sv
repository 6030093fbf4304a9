// -----------------------------------------------------------------------------
// pfe_top_bist.sv
// BIST controller with drain wait and status
// -----------------------------------------------------------------------------

module pfe_top_bist
  import pfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // Start from the test clock domain
  input  logic                     bist_request,
  output logic                     bist_acknowledge,

  // Engine state
  input  logic                     engine_ready,
  output logic                     intake_open,

  // Slices
  output logic                     bist_start,
  input  logic [SLICES-1:0]        slice_done,
  input  logic [SLICES-1:0][3:0]   slice_fail,

  // Status, held for the test clock domain
  output logic                     running,
  output logic                     done,
  output logic [MACROS-1:0]        fail,

  // Top macros
  output logic                     bist_mode,
  output logic                     fence_enable,
  output logic                     fence_write,
  output logic [7:0]               fence_address,
  output logic [63:0]              fence_write_data,
  input  logic [63:0]              fence_read_data,
  output logic                     record_enable,
  output logic                     record_write,
  output logic [5:0]               record_address,
  output logic [255:0]             record_write_data,
  input  logic [255:0]             record_read_data
);

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_RUN
  } bist_state_t;

  // The slices' busy flags and credits come through registers of different
  // depth, so idle must hold for eight cycles before the macros are taken.
  // Idle is registered first, because it gathers state from the whole top.
  localparam int READY_CYCLES = 8;

  bist_state_t                       state;
  logic                              request_sync;
  logic                              request_seen;
  logic                              start_event;
  logic                              ready_seen;
  logic [$clog2(READY_CYCLES)-1:0]   ready_count;
  logic                              march_start;
  logic                              march_busy;
  logic [1:0]                        march_fail;
  logic                              finish;

  // ---------------------------------------------------------------------------
  // Start handshake
  // ---------------------------------------------------------------------------

  pfe_sync2 u_request_sync (
    .clk (clk),
    .d   (bist_request),
    .q   (request_sync)
  );

  // Follows the request through reset: a request raised a clk edge or more
  // before rst_n rises never starts a run; one raised later starts one
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign bist_acknowledge = request_seen;
  assign start_event      = request_sync && !request_seen;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= engine_ready;
    end
  end

  assign march_start = state == BIST_DRAIN && ready_seen && ready_count == '1;
  assign finish      = state == BIST_RUN && !march_busy && &slice_done;

  // Running, done and fail are flops of their own, because they cross to the
  // test clock
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= BIST_IDLE;
      ready_count <= '0;
      running     <= 1'b0;
      bist_mode   <= 1'b0;
      bist_start  <= 1'b0;
      done        <= 1'b0;
      fail        <= '0;
    end else begin
      case (state)
        BIST_IDLE: begin
          if (start_event) begin
            state       <= BIST_DRAIN;
            ready_count <= '0;
            running     <= 1'b1;
            done        <= 1'b0;
          end
        end
        BIST_DRAIN: begin
          ready_count <= ready_seen ? ready_count + 1'b1 : '0;
          if (march_start) begin
            state      <= BIST_RUN;
            bist_mode  <= 1'b1;
            bist_start <= 1'b1;
          end
        end
        default: begin
          if (finish) begin
            state      <= BIST_IDLE;
            running    <= 1'b0;
            bist_mode  <= 1'b0;
            bist_start <= 1'b0;
            done       <= 1'b1;
            fail       <= {march_fail, slice_fail};
          end
        end
      endcase
    end
  end

  assign intake_open = state == BIST_IDLE;

  // ---------------------------------------------------------------------------
  // March engine for the fence-order table and the record buffer
  // ---------------------------------------------------------------------------

  pfe_top_march u_march (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .start             (march_start),
    .busy              (march_busy),
    .fail              (march_fail),
    .fence_enable      (fence_enable),
    .fence_write       (fence_write),
    .fence_address     (fence_address),
    .fence_write_data  (fence_write_data),
    .fence_read_data   (fence_read_data),
    .record_enable     (record_enable),
    .record_write      (record_write),
    .record_address    (record_address),
    .record_write_data (record_write_data),
    .record_read_data  (record_read_data)
  );

endmodule
