// -----------------------------------------------------------------------------
// pfe_top_crossing.sv
// Core side of the ring-domain handshakes
// -----------------------------------------------------------------------------

module pfe_top_crossing #(
  parameter int STATUS_BITS = 172
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // Status copy toward the ring domain
  input  logic [STATUS_BITS-1:0] status_values,
  output logic                   status_request,
  output logic [STATUS_BITS-1:0] status_data,
  input  logic                   status_acknowledge,

  // Quiet time from the ring domain
  output logic                   quiet_fetch,
  input  logic                   quiet_ready,
  input  logic [15:0]            quiet_data,
  output logic                   quiet_valid,
  output logic [15:0]            quiet_cycles
);

  localparam int SETTLE_CYCLES = 32;

  logic                             status_acknowledge_sync;
  logic                             quiet_ready_sync;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle_count;
  logic                             settled;
  logic                             status_load;
  logic                             status_clk;

  pfe_sync2 u_status_acknowledge_sync (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_sync)
  );

  pfe_sync2 u_quiet_ready_sync (
    .clk (clk),
    .d   (quiet_ready),
    .q   (quiet_ready_sync)
  );

  // ---------------------------------------------------------------------------
  // Settle after reset
  // ---------------------------------------------------------------------------

  // A reset can cut a handshake short while the ring side still answers it.
  // Both answers must stay low for 32 cycles, more than the ring side needs
  // to see the reset requests fall, before a new request is raised.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= '0;
      settled      <= 1'b0;
    end else if (!settled) begin
      if (status_acknowledge_sync || quiet_ready_sync) begin
        settle_count <= '0;
      end else begin
        settle_count <= settle_count + 1'b1;
        settled      <= settle_count == '1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status copy
  // ---------------------------------------------------------------------------

  // The copy is taken while the request is low and held until it falls again
  assign status_load = settled && !status_request && !status_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  pfe_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (status_load),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_data <= status_values;
  end

  // ---------------------------------------------------------------------------
  // Quiet time
  // ---------------------------------------------------------------------------

  // Fetched once after every reset, while the ring side holds its word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_fetch <= 1'b0;
      quiet_valid <= 1'b0;
    end else if (quiet_fetch) begin
      if (quiet_ready_sync) begin
        quiet_fetch <= 1'b0;
        quiet_valid <= 1'b1;
      end
    end else if (settled && !quiet_valid && !quiet_ready_sync) begin
      quiet_fetch <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (quiet_fetch && quiet_ready_sync) begin
      quiet_cycles <= quiet_data;
    end
  end

endmodule
