module seg_sram_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // macro inputs registered beside the pins
  logic       enable_q;
  logic       write_q;
  logic [5:0] address_q;
  logic       write_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= read | write;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
  end

  // the write enable is gated after its flop, because the flop holds a shifted value when
  // scan_en falls, and smp_rst_n is held low through that edge
  assign write_enable = write_q & ~scan_en & ~rst;

  fakeram7_64x256 u_ram (
    .rd_out  (read_data),
    .addr_in (address_q),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable_q)
  );

endmodule
