module handoff_tiny (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;
 wire q_n;

 BUFx2_ASAP7_75t_R in_buffer (.A(d),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R flop (.CLK(clk),
    .D(n1),
    .QN(q_n));
 INVx2_ASAP7_75t_R out_inverter (.A(q_n),
    .Y(q));
endmodule
