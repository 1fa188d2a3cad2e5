// New netlist of the ECO tests without the base's register r1
module dpe_top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R g2 (.A(n1), .Y(y));
endmodule
