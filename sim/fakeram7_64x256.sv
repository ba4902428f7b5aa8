module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];

  // read-first; an unknown address or write enable with the macro enabled corrupts every word
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^addr_in === 1'bx) || (^we_in === 1'bx)) begin
        for (int j = 0; j < 64; j++) begin
          mem[j] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
