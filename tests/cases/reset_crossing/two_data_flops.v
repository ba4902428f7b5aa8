module two_data_flops (clk,
    rst_n,
    a,
    b,
    y);
 input clk;
 input rst_n;
 input a;
 input b;
 output [1:0] y;

 wire stage_n;
 wire stage;
 wire held;
 wire held_buf;
 wire held_q_n;
 wire [1:0] d;
 wire one;

 TIEHIx1_ASAP7_75t_R tie (.H(one));
 DFFASRHQNx1_ASAP7_75t_L stage_reg (.CLK(clk),
    .D(one),
    .QN(stage_n),
    .RESETN(rst_n),
    .SETN(one));
 INVx1_ASAP7_75t_R stage_inv (.A(stage_n),
    .Y(stage));
 DFFASRHQNx1_ASAP7_75t_L held_reg (.CLK(clk),
    .D(stage),
    .QN(held),
    .RESETN(rst_n),
    .SETN(one));
 BUFx2_ASAP7_75t_R held_buffer (.A(held),
    .Y(held_buf));
 DFFHQNx1_ASAP7_75t_R held_q_reg (.CLK(clk),
    .D(held_buf),
    .QN(held_q_n));
 XOR2x2_ASAP7_75t_R d0_xor (.A(held_buf),
    .B(a),
    .Y(d[0]));
 AO21x1_ASAP7_75t_R d1_ao (.A1(held),
    .A2(a),
    .B(b),
    .Y(d[1]));
 DFFHQNx1_ASAP7_75t_R \y_reg[0]  (.CLK(clk),
    .D(d[0]),
    .QN(y[0]));
 DFFHQNx1_ASAP7_75t_R \y_reg[1]  (.CLK(clk),
    .D(d[1]),
    .QN(y[1]));
endmodule
