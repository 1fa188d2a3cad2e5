module handoff_tiny (clk,
    d,
    q,
    VDD,
    VSS);
 input clk;
 input d;
 output q;
 inout VDD;
 inout VSS;

 wire n1;
 wire q_n;

 TAPCELL_ASAP7_75t_R tap (.VDD(VDD),
    .VSS(VSS));
 BUFx2_ASAP7_75t_R in_buffer (.VDD(VDD),
    .VSS(VSS),
    .A(d),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R flop (.VDD(VDD),
    .VSS(VSS),
    .CLK(clk),
    .D(n1),
    .QN(q_n));
 INVx2_ASAP7_75t_R out_inverter (.VDD(VDD),
    .VSS(VSS),
    .A(q_n),
    .Y(q));
endmodule
