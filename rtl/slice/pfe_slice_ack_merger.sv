// -----------------------------------------------------------------------------
// pfe_slice_ack_merger.sv
// Acknowledgment merger and retire pick
// -----------------------------------------------------------------------------

// Per tag, outstanding means transferred and not yet acknowledged, and
// acknowledged means waiting for the retire pick. A tag is never both, so an
// acknowledgment counts exactly when its tag is outstanding.
module pfe_slice_ack_merger
  import pfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               link_open,

  // Registered acknowledgment links
  input  logic [SLICE_CHANNELS-1:0]          ack_valid,
  input  logic [SLICE_CHANNELS-1:0][11:0]    ack_data,

  // Requests transferred on the writeback link
  input  logic                               transfer_valid,
  input  logic [TAG_BITS-1:0]                transfer_tag,

  // Retire pick (stage R0)
  output logic                               pick_valid,
  output logic [TAG_BITS-1:0]                pick_tag,

  // Error bit of the tag in stage R1
  input  logic [TAG_BITS-1:0]                error_tag,
  output logic                               error_bit,

  // Counts this cycle
  output logic [1:0]                         error_count,
  output logic [1:0]                         stray_count
);

  logic [TAGS-1:0]           outstanding_q;
  logic [TAGS-1:0]           acknowledged_q;
  logic [TAGS-1:0]           error_q;
  logic [TAGS-1:0]           outstanding_next;
  logic [TAGS-1:0]           acknowledged_next;
  logic [TAGS-1:0]           error_next;
  logic [SLICE_CHANNELS-1:0] taken;
  logic [SLICE_CHANNELS-1:0] failed;

  // ---------------------------------------------------------------------------
  // Link checks
  // ---------------------------------------------------------------------------

  // The lowest link wins a tag that several links carry in one cycle
  always_comb begin
    for (int link = 0; link < SLICE_CHANNELS; link++) begin
      taken[link]  = ack_valid[link] && link_open && outstanding_q[ack_data[link][7:0]];
      failed[link] = ack_data[link][11:8] != 4'd0;
      for (int lower = 0; lower < link; lower++) begin
        if (ack_valid[lower] && ack_data[lower][7:0] == ack_data[link][7:0]) begin
          taken[link] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    error_count = '0;
    stray_count = '0;
    for (int link = 0; link < SLICE_CHANNELS; link++) begin
      error_count = error_count + 2'(taken[link] && failed[link]);
      stray_count = stray_count + 2'(ack_valid[link] && !taken[link]);
    end
  end

  // ---------------------------------------------------------------------------
  // Tag state
  // ---------------------------------------------------------------------------

  // Written per tag from the decoded links, so the pick does not wait for the
  // 256-way lookups that the counts use. Any link with the tag sets it, and
  // the lowest such link gives the error bit.
  always_comb begin
    for (int entry = 0; entry < TAGS; entry++) begin
      logic hit;
      logic entry_failed;
      hit          = 1'b0;
      entry_failed = 1'b0;
      for (int link = SLICE_CHANNELS - 1; link >= 0; link--) begin
        if (ack_valid[link] && ack_data[link][7:0] == TAG_BITS'(entry)) begin
          hit          = 1'b1;
          entry_failed = failed[link];
        end
      end
      hit = hit && link_open && outstanding_q[entry];

      outstanding_next[entry]  = outstanding_q[entry] && !hit;
      acknowledged_next[entry] = acknowledged_q[entry] || hit;
      error_next[entry]        = hit ? entry_failed : error_q[entry];
    end
    if (transfer_valid) begin
      outstanding_next[transfer_tag] = 1'b1;
    end
    if (pick_valid) begin
      acknowledged_next[pick_tag] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding_q  <= '0;
      acknowledged_q <= '0;
    end else begin
      outstanding_q  <= outstanding_next;
      acknowledged_q <= acknowledged_next;
    end
  end

  always_ff @(posedge clk) begin
    error_q <= error_next;
  end

  // ---------------------------------------------------------------------------
  // Retire pick
  // ---------------------------------------------------------------------------

  // Rotating, so that a tag acknowledged behind lower tags that keep coming
  // back is still retired within TAGS picks
  pfe_slice_rotating_picker #(.WIDTH(TAGS)) u_picker (
    .clk         (clk),
    .reset_n     (reset_n),
    .vector      (acknowledged_q),
    .next_vector (acknowledged_next),
    .pick_valid  (pick_valid),
    .pick_index  (pick_tag)
  );

  assign error_bit = error_q[error_tag];

endmodule
