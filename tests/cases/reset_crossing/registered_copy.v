module registered_copy (clk,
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
 wire held_q_n;
 wire held_q;
 wire held_both;
 wire [1:0] d;
 wire [1:0] q_n;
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
    .SETN(1'b1));
 DFFHQNx1_ASAP7_75t_R held_q_reg (.CLK(clk),
    .D(held),
    .QN(held_q_n));
 INVx1_ASAP7_75t_R held_q_inv (.A(held_q_n),
    .Y(held_q));
 AND2x2_ASAP7_75t_R held_and (.A(held),
    .B(held_q),
    .Y(held_both));
 XOR2x2_ASAP7_75t_R d0_xor (.A(held_both),
    .B(a),
    .Y(d[0]));
 AO21x1_ASAP7_75t_R d1_ao (.A1(held_both),
    .A2(a),
    .B(b),
    .Y(d[1]));
 DFFHQNx1_ASAP7_75t_R \y_reg[0]  (.CLK(clk),
    .D(d[0]),
    .QN(q_n[0]));
 DFFHQNx1_ASAP7_75t_R \y_reg[1]  (.CLK(clk),
    .D(d[1]),
    .QN(q_n[1]));
 assign y = q_n;
endmodule
