module seg_lane_group #(
  parameter int GROUP = 0,
  parameter int PDJ_HISTORY = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          out_valid,
  input  logic [19:0]                   delay,
  input  logic [3:0]                    whole,
  input  logic [PDJ_HISTORY+4:0]        victim,
  input  logic [8*2**PDJ_HISTORY-1:0]   cfg_pdj,
  input  logic signed [11:0]            level_hi,
  input  logic signed [11:0]            level_lo,
  input  logic signed [12:0]            delta,
  input  logic [8*11-1:0]               crosstalk,
  output logic [63:0]                   samples
);

  logic [PDJ_HISTORY+4:0]      victim_q2;
  logic [PDJ_HISTORY+4:0]      victim_q3;
  logic [PDJ_HISTORY+4:0]      victim_q4;
  logic [8*2**PDJ_HISTORY-1:0] pdj_q;
  logic signed [11:0]          level_hi_q;
  logic signed [11:0]          level_lo_q;
  logic signed [12:0]          delta_q;

  // every register here is a copy placed beside this group, and keep stops synthesis from
  // merging it with the same copy in another group

  // victim bits, edges 2 to 4
  (* keep *) always_ff @(posedge clk) begin
    victim_q2 <= victim;
    victim_q3 <= victim_q2;
    victim_q4 <= victim_q3;
  end

  // delay table and levels
  (* keep *) always_ff @(posedge clk) begin
    pdj_q <= cfg_pdj;
    level_hi_q <= level_hi;
    level_lo_q <= level_lo;
    delta_q <= delta;
  end

  for (genvar l = 0; l < 8; l++) begin : gen_lane
    seg_lane #(
      .LANE        (8 * GROUP + l),
      .PDJ_HISTORY (PDJ_HISTORY)
    ) u_lane (
      .clk       (clk),
      .rst       (rst),
      .out_valid (out_valid),
      .delay     (delay[10*(l/4)+:10]),
      .whole     (whole[2*(l/4)+:2]),
      .victim    (victim_q4[l/2+:PDJ_HISTORY+2]),
      .pdj       (pdj_q),
      .level_hi  (level_hi_q),
      .level_lo  (level_lo_q),
      .delta     (delta_q),
      .crosstalk (crosstalk[11*l+:11]),
      .sample    (samples[8*l+:8])
    );
  end

endmodule
