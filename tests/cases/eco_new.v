// New netlist of the ECO tests
// r1 takes a new register r2 in place of b, and the output is unchanged.
module dpe_top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire q1n;
  wire q2n;
  wire n2;
  AND2x2_ASAP7_75t_R g5 (.A(a), .B(q2n), .Y(n1));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n1), .QN(q1n));
  BUFx2_ASAP7_75t_R g6 (.A(q1n), .Y(n2));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(n2), .QN(q2n));
  INVx1_ASAP7_75t_R g7 (.A(q1n), .Y(y));
endmodule
