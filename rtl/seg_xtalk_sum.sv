module seg_xtalk_sum (
  input  logic                clk,
  input  logic [5*256-1:0]    words,
  output logic [32*11-1:0]    sums
);

  for (genvar s = 0; s < 32; s++) begin : gen_sample
    logic signed [7:0] term [5];
    logic signed [9:0] front_q;
    logic signed [8:0] back_q;

    for (genvar g = 0; g < 5; g++) begin : gen_term
      assign term[g] = words[256*g+8*s+:8];
    end

    // first level, edge 5
    always_ff @(posedge clk) begin
      front_q <= 10'(term[0]) + 10'(term[1]) + 10'(term[2]);
      back_q <= 9'(term[3]) + 9'(term[4]);
    end

    // X, edge 6
    always_ff @(posedge clk) begin
      sums[11*s+:11] <= 11'(front_q) + 11'(back_q);
    end
  end

endmodule
