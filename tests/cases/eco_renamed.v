// New netlist of the ECO tests with the base's function in other gates and names
module dpe_top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire na;
  wire nb;
  wire q1n;
  INVx1_ASAP7_75t_R g8 (.A(a), .Y(na));
  INVx1_ASAP7_75t_R g9 (.A(b), .Y(nb));
  NOR2x1_ASAP7_75t_R g10 (.A(na), .B(nb), .Y(n1));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n1), .QN(q1n));
  INVx1_ASAP7_75t_R g11 (.A(q1n), .Y(y));
endmodule
