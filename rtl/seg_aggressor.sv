module seg_aggressor (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_start,
  input  logic [30:0] cfg_aggressor_seed,
  output logic [19:0] window,
  output logic        window_valid
);

  // state holds the next 31 bits a[16n+16] to a[16n+46], lowest first
  logic [30:0] seed;
  logic [30:0] current;
  logic [30:0] state;
  logic [30:0] advanced;

  assign seed = (cfg_aggressor_seed == 31'd0) ? '1 : cfg_aggressor_seed;
  assign current = frame_start ? seed : state;

  // sixteen steps of a[m] = a[m-28] ^ a[m-31]
  always_comb begin
    advanced[14:0] = current[30:16];
    for (int j = 0; j < 16; j++) begin
      advanced[15+j] = current[j+3] ^ current[j];
    end
  end

  // window and generator, edge 1
  always_ff @(posedge clk) begin
    state <= advanced;
    window[19:4] <= current[15:0];
    window[3:0] <= frame_start ? 4'd0 : window[19:16];
  end

  // the window is unknown from reset to the first frame start, so the tables read only after
  // it, to avoid an unknown SRAM address while the macro is enabled
  always_ff @(posedge clk) begin
    if (rst)
      window_valid <= 1'b0;
    else if (frame_start)
      window_valid <= 1'b1;
  end

endmodule
