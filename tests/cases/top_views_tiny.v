module top_views_tiny (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n_in;
 wire fast_q;
 wire slow_q;
 wire slow_1;
 wire slow_2;

 BUFx2_ASAP7_75t_R in_buffer (.A(d),
    .Y(n_in));
 DFFHQNx1_ASAP7_75t_R fast_flop (.CLK(clk),
    .D(n_in),
    .QN(fast_q));
 DFFHQNx1_ASAP7_75t_R slow_flop (.CLK(clk),
    .D(n_in),
    .QN(slow_q));
 BUFx2_ASAP7_75t_R slow_buffer_1 (.A(slow_q),
    .Y(slow_1));
 BUFx2_ASAP7_75t_R slow_buffer_2 (.A(slow_1),
    .Y(slow_2));
 NAND2x1_ASAP7_75t_R out_gate (.A(fast_q),
    .B(slow_2),
    .Y(q));
endmodule
