module seg_lane #(
  parameter int LANE = 0,
  parameter int PDJ_HISTORY = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          out_valid,
  input  logic signed [9:0]             delay,
  input  logic [1:0]                    whole,
  input  logic [PDJ_HISTORY+1:0]        victim,
  input  logic [8*2**PDJ_HISTORY-1:0]   pdj,
  input  logic signed [11:0]            level_hi,
  input  logic signed [11:0]            level_lo,
  input  logic signed [12:0]            delta,
  input  logic signed [10:0]            crosstalk,
  output logic [7:0]                    sample
);

  // victim[OWN] holds the UI of this lane's own sample, victim[OWN - d] the UI d before it
  localparam int OWN = PDJ_HISTORY + 1;
  localparam int ODD = LANE % 2;

  // UI offset, counted back from the lane's own UI, of the sample that lies back samples earlier
  function automatic int ui_back(input int back);
    return (back + 1 - ODD) / 2;
  endfunction

  // history index for each whole-sample jitter delay
  logic [PDJ_HISTORY-1:0] history_at [4];
  logic [PDJ_HISTORY-1:0] history;

  for (genvar w = 0; w < 4; w++) begin : gen_history
    for (genvar k = 0; k < PDJ_HISTORY; k++) begin : gen_bit
      assign history_at[w][k] = victim[OWN-ui_back(w)-k];
    end
  end

  assign history = history_at[whole];

  // total delay, edge 5
  logic signed [7:0]  entry;
  logic signed [10:0] total;
  logic [7:0]         total_clamped;
  logic [7:0]         total_q;
  logic [2:0]         near_q;

  assign entry = pdj[8*history+:8];
  assign total = 11'(delay) + 11'(entry);

  always_comb begin
    if (total < 0)
      total_clamped = 8'd0;
    else if (total > 11'sd255)
      total_clamped = 8'd255;
    else
      total_clamped = total[7:0];
  end

  always_ff @(posedge clk) begin
    total_q <= total_clamped;
    near_q[0] <= victim[OWN];
    near_q[1] <= victim[OWN-1];
    near_q[2] <= victim[OWN-2];
  end

  // victim bits of a and b for each whole delay
  logic [1:0]  whole_delay;
  logic [5:0]  fraction;
  logic [3:0]  a_at;
  logic [3:0]  b_at;
  logic        a_bit;
  logic        b_bit;

  assign whole_delay = total_q[7:6];
  assign fraction = total_q[5:0];

  for (genvar i = 0; i < 4; i++) begin : gen_neighbour
    assign a_at[i] = near_q[ui_back(i)];
    assign b_at[i] = near_q[ui_back(i+1)];
  end

  assign a_bit = a_at[whole_delay];
  assign b_bit = b_at[whole_delay];

  // b - a is +delta, -delta or 0
  logic               positive;
  logic               negative;
  logic signed [11:0] level_a;
  logic [12:0]        multiplicand;

  assign positive = b_bit & ~a_bit;
  assign negative = a_bit & ~b_bit;
  assign level_a = a_bit ? level_hi : level_lo;

  always_comb begin
    if (positive)
      multiplicand = delta;
    else if (negative)
      multiplicand = ~delta;
    else
      multiplicand = 13'd0;
  end

  // the seventh row adds f back for -delta, because -delta = ~delta + 1
  // the product is kept modulo 2^18, which still gives y exactly modulo 2^12
  logic [17:0] row [7];

  for (genvar r = 0; r < 6; r++) begin : gen_row
    assign row[r] = fraction[r] ? (18'(signed'(multiplicand)) << r) : 18'd0;
  end

  assign row[6] = negative ? 18'(fraction) : 18'd0;

  // carry-save tree, seven rows to two
  logic [17:0] sum_1a;
  logic [17:0] carry_1a;
  logic [17:0] sum_1b;
  logic [17:0] carry_1b;
  logic [17:0] sum_2;
  logic [17:0] carry_2;
  logic [17:0] sum_3;
  logic [17:0] carry_3;
  logic [17:0] sum_4;
  logic [17:0] carry_4;

  assign sum_1a = row[0] ^ row[1] ^ row[2];
  assign carry_1a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum_1b = row[3] ^ row[4] ^ row[5];
  assign carry_1b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;

  assign sum_2 = sum_1a ^ carry_1a ^ sum_1b;
  assign carry_2 = ((sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b)) << 1;

  assign sum_3 = sum_2 ^ carry_2 ^ carry_1b;
  assign carry_3 = ((sum_2 & carry_2) | (sum_2 & carry_1b) | (carry_2 & carry_1b)) << 1;

  assign sum_4 = sum_3 ^ carry_3 ^ row[6];
  assign carry_4 = ((sum_3 & carry_3) | (sum_3 & row[6]) | (carry_3 & row[6])) << 1;

  // product in carry-save form and level a, edge 6
  logic [17:0]        sum_q;
  logic [17:0]        carry_q;
  logic signed [11:0] level_a_q;

  always_ff @(posedge clk) begin
    sum_q <= sum_4;
    carry_q <= carry_4;
    level_a_q <= level_a;
  end

  // product resolved and scaled by 1/64, edge 7
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0]        product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [11:0] scaled_q;
  logic signed [11:0] level_a_q2;
  logic signed [10:0] crosstalk_q;

  assign product = sum_q + carry_q;

  always_ff @(posedge clk) begin
    scaled_q <= product[17:6];
    level_a_q2 <= level_a_q;
    crosstalk_q <= crosstalk;
  end

  // interpolated level y, edge 8
  logic signed [11:0] level_y_q;
  logic signed [10:0] crosstalk_q2;

  always_ff @(posedge clk) begin
    level_y_q <= level_a_q2 + scaled_q;
    crosstalk_q2 <= crosstalk_q;
  end

  // crosstalk added, rounded half up and saturated, edge 9
  // verilator lint_off UNUSEDSIGNAL
  logic signed [12:0] mixed;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [8:0]  rounded;
  logic [7:0]         saturated;
  logic [7:0]         result_q;

  assign mixed = 13'(level_y_q) + 13'(crosstalk_q2) + 13'sd8;
  assign rounded = mixed[12:4];

  always_comb begin
    if (rounded > 9'sd127)
      saturated = 8'h7f;
    else if (rounded < -9'sd128)
      saturated = 8'h80;
    else
      saturated = rounded[7:0];
  end

  always_ff @(posedge clk) begin
    result_q <= saturated;
  end

  // output register, edge 10
  always_ff @(posedge clk) begin
    if (rst || !out_valid)
      sample <= 8'd0;
    else
      sample <= result_q;
  end

endmodule
