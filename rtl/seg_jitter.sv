module seg_jitter #(
  parameter int COPIES = 4
) (
  input  logic                     clk,
  input  logic                     frame_start,
  input  logic [30:0]              cfg_jitter_seed,
  input  logic [255:0]             cfg_taps,
  input  logic [7:0]               cfg_jit_offset,
  input  logic [3:0]               cfg_jit_shift,
  output logic [COPIES*10-1:0]     delay,
  output logic [COPIES*2-1:0]      whole
);

  // prbs31 window, edge 1: history[k] is g[n+k], so tap k reads history[31-k]
  logic [30:0] seed;
  logic [31:0] history;

  assign seed = (cfg_jitter_seed == 31'd0) ? '1 : cfg_jitter_seed;

  always_ff @(posedge clk) begin
    if (frame_start)
      history <= {seed[3] ^ seed[0], seed};
    else
      history <= {history[4] ^ history[1], history[31:1]};
  end

  // -c[k] is taken as ~c[k] plus one
  logic [31:0] inverted;
  logic [7:0]  term [32];

  assign inverted = ~history;

  for (genvar k = 0; k < 32; k++) begin : gen_term
    assign term[k] = cfg_taps[8*k+:8] ^ {8{inverted[31-k]}};
  end

  // eight partial sums of four taps, edge 2
  logic signed [10:0] partial [8];
  logic signed [10:0] partial_q [8];

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      partial[q] = 11'd0;
      for (int k = 4 * q; k < 4 * q + 4; k++) begin
        partial[q] = partial[q] + 11'(signed'(term[k])) + 11'(inverted[31-k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      partial_q[q] <= partial[q];
    end
  end

  // sum A, edge 3
  logic signed [13:0] total;
  logic signed [13:0] sum_q;

  always_comb begin
    total = 14'd0;
    for (int q = 0; q < 8; q++) begin
      total = total + 14'(partial_q[q]);
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= total;
  end

  // J and iJ, edge 4
  logic signed [13:0] jitter;
  logic signed [9:0]  jitter_limited;
  logic [1:0]         jitter_whole;

  assign jitter = 14'(signed'({1'b0, cfg_jit_offset})) + (sum_q >>> cfg_jit_shift);

  // J is limited to -128..383 to narrow the lane adders, because the lanes use it only in
  // clamp(J + P, 0, 255) with -128 <= P <= 127, which gives the same result
  always_comb begin
    if (jitter < -14'sd128)
      jitter_limited = -10'sd128;
    else if (jitter > 14'sd383)
      jitter_limited = 10'sd383;
    else
      jitter_limited = jitter[9:0];
  end

  always_comb begin
    if (jitter < 0)
      jitter_whole = 2'd0;
    else if (jitter > 14'sd255)
      jitter_whole = 2'd3;
    else
      jitter_whole = jitter[7:6];
  end

  // one copy beside each half of a lane group, kept apart in synthesis
  logic [9:0] delay_q [COPIES];
  logic [1:0] whole_q [COPIES];

  for (genvar c = 0; c < COPIES; c++) begin : gen_copy
    (* keep *) always_ff @(posedge clk) begin
      delay_q[c] <= jitter_limited;
      whole_q[c] <= jitter_whole;
    end

    assign delay[10*c+:10] = delay_q[c];
    assign whole[2*c+:2] = whole_q[c];
  end

endmodule
