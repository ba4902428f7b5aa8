module sync_reset (clk,
    rst_n,
    scan_en,
    scan_in,
    write,
    a,
    b,
    y);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input write;
 input a;
 input b;
 output [3:0] y;

 wire stage_n;
 wire stage;
 wire rst;
 wire rst_b;
 wire run;
 wire open;
 wire gclk;
 wire [3:0] d;
 wire one;

 TIEHIx1_ASAP7_75t_R tie (.H(one));
 DFFASRHQNx1_ASAP7_75t_L stage_reg (.CLK(clk),
    .D(one),
    .QN(stage_n),
    .RESETN(rst_n),
    .SETN(one));
 INVx1_ASAP7_75t_R stage_inv (.A(stage_n),
    .Y(stage));
 DFFASRHQNx1_ASAP7_75t_L rst_reg (.CLK(clk),
    .D(stage),
    .QN(rst),
    .RESETN(rst_n),
    .SETN(one));
 BUFx4_ASAP7_75t_R rst_buffer (.A(rst),
    .Y(rst_b));
 INVx1_ASAP7_75t_R rst_inv (.A(rst_b),
    .Y(run));
 AND2x2_ASAP7_75t_R d0_and (.A(run),
    .B(a),
    .Y(d[0]));
 OR2x2_ASAP7_75t_R d1_or (.A(rst_b),
    .B(b),
    .Y(d[1]));
 OA21x2_ASAP7_75t_R d2_oa (.A1(a),
    .A2(b),
    .B(run),
    .Y(d[2]));
 OR2x2_ASAP7_75t_R enable_or (.A(rst),
    .B(write),
    .Y(open));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(open),
    .SE(scan_en),
    .GCLK(gclk));
 NOR2x1_ASAP7_75t_R d3_nor (.A(rst_b),
    .B(a),
    .Y(d[3]));
 DFFHQNx1_ASAP7_75t_R \y_reg[0]  (.CLK(clk),
    .D(d[0]),
    .QN(y[0]));
 DFFHQNx1_ASAP7_75t_R \y_reg[1]  (.CLK(clk),
    .D(d[1]),
    .QN(y[1]));
 DFFHQNx1_ASAP7_75t_R \y_reg[2]  (.CLK(gclk),
    .D(d[2]),
    .QN(y[2]));
 SDFHx1_ASAP7_75t_R \y_reg[3]  (.CLK(gclk),
    .D(d[3]),
    .QN(y[3]),
    .SE(scan_en),
    .SI(scan_in));
endmodule
