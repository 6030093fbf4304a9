// -----------------------------------------------------------------------------
// pfe_slice_quiet_timer.sv
// Writeback quiet time after a core reset
// -----------------------------------------------------------------------------

// The link stays closed after reset until a configuration has arrived and its
// count has run out. Later configurations find the link open and change nothing.
module pfe_slice_quiet_timer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        config_valid,
  input  logic [15:0] config_value,
  output logic        link_open
);

  logic        counting;
  logic [15:0] remaining;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counting  <= 1'b0;
      link_open <= 1'b0;
    end else if (!link_open) begin
      if (config_valid) begin
        counting <= 1'b1;
      end else if (counting && remaining == 16'd0) begin
        counting  <= 1'b0;
        link_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid) begin
      remaining <= config_value;
    end else if (counting) begin
      remaining <= remaining - 1'b1;
    end
  end

endmodule
