// -----------------------------------------------------------------------------
// sdc_compare.v
// Three registers behind two clocked inputs
// -----------------------------------------------------------------------------

// The register of input b is reached from that port alone, so it is checked
// only while b has an input delay.

module sdc_compare (clk,
    a,
    b,
    y);
  input clk;
  input a;
  input b;
  output y;

  wire a_q;
  wire b_q;
  wire both;

  DFFHQNx1_ASAP7_75t_R a_reg (.CLK(clk),
    .D(a),
    .QN(a_q));
  DFFHQNx1_ASAP7_75t_R b_reg (.CLK(clk),
    .D(b),
    .QN(b_q));
  AND2x2_ASAP7_75t_R both_gate (.A(a_q),
    .B(b_q),
    .Y(both));
  DFFHQNx1_ASAP7_75t_R y_reg (.CLK(clk),
    .D(both),
    .QN(y));
endmodule
