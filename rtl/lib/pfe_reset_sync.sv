// -----------------------------------------------------------------------------
// pfe_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// -----------------------------------------------------------------------------

module pfe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan takes the reset straight from the pin, so capture controls it. The
  // two terms are kept apart, because a merged multiplexer may carry a
  // consensus term that joins the raw reset to the synchronized one.
  (* keep *) logic bypass_n;
  (* keep *) logic synchronized_n;

  assign bypass_n       = test_mode && rst_in_n;
  assign synchronized_n = !test_mode && stage2;
  assign rst_out_n      = bypass_n || synchronized_n;

endmodule
