// Base netlist of the ECO tests: one register behind an AND gate
module dpe_top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire q1n;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n1), .QN(q1n));
  INVx1_ASAP7_75t_R g2 (.A(q1n), .Y(y));
endmodule
