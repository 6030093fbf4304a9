// -----------------------------------------------------------------------------
// chains_unlatched.v
// Two chains crossing from clk to ring_clk, one unlatched
// -----------------------------------------------------------------------------

// Chain 12 crosses through a lockup latch clocked by clk, chain 13 crosses
// with none, through an inverter.

module pfe_top (clk,
    ring_clk,
    scan_en,
    scan_in,
    scan_out);
  input clk;
  input ring_clk;
  input scan_en;
  input [13:12] scan_in;
  output [13:12] scan_out;

  wire core_first_q;
  wire lockup_12_q;
  wire ring_clk_buffered;
  wire scan_out_12;
  wire core_second_q;
  wire core_second_n;

  // Chain 12
  SDFHx1_ASAP7_75t_R u_core_first (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[12]),
    .QN(core_first_q));
  DLLx1_ASAP7_75t_R u_lockup_12 (.CLK(clk),
    .D(core_first_q),
    .Q(lockup_12_q));
  BUFx2_ASAP7_75t_R u_ring_clock_buffer (.A(ring_clk),
    .Y(ring_clk_buffered));
  SDFHx1_ASAP7_75t_R u_ring_first (.CLK(ring_clk_buffered),
    .D(1'b0),
    .SE(scan_en),
    .SI(lockup_12_q),
    .QN(scan_out_12));
  assign scan_out[12] = scan_out_12;

  // Chain 13
  SDFHx1_ASAP7_75t_R u_core_second (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[13]),
    .QN(core_second_q));
  INVx1_ASAP7_75t_R u_chain_inverter (.A(core_second_q),
    .Y(core_second_n));
  SDFHx1_ASAP7_75t_R u_ring_second (.CLK(ring_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(core_second_n),
    .QN(scan_out[13]));
endmodule
