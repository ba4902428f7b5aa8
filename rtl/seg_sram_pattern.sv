module seg_sram_pattern (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        host_owns,
  input  logic [7:0]  host_addr,
  input  logic        host_slice,
  input  logic [63:0] host_wdata,
  input  logic        host_write,
  input  logic        host_read,
  input  logic        read,
  input  logic [7:0]  address,
  output logic [63:0] read_data,
  output logic [31:0] host_rdata,
  output logic        host_rvalid
);

  // host access registered beside the pins
  logic       host_enable_q;
  logic       host_write_q;
  logic       host_read_q;
  logic [7:0] host_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_enable_q <= 1'b0;
      host_write_q <= 1'b0;
      host_read_q <= 1'b0;
    end else begin
      host_enable_q <= host_owns & (host_read | host_write);
      host_write_q <= host_owns & host_write;
      host_read_q <= host_owns & host_read;
    end
  end

  always_ff @(posedge clk) begin
    host_addr_q <= host_addr;
  end

  // The host drives the pins only in the cycle after its request. The source reads only
  // while the host does not own the SRAM, so the two never meet.
  logic       enable;
  logic [7:0] pin_address;
  logic       write_enable;

  assign enable = host_enable_q | read;
  assign pin_address = host_enable_q ? host_addr_q : address;

  // The write enable is gated after its flop, because that flop holds a shifted value when
  // scan_en falls. The sample reset is held through that edge.
  assign write_enable = host_write_q & ~scan_en & ~rst;

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (pin_address),
    .we_in   (write_enable),
    .wd_in   (host_wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

  // host read slice, captured after the macro's read
  logic host_sample_q;
  logic slice_q;
  logic slice_q2;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_sample_q <= 1'b0;
      host_rvalid <= 1'b0;
    end else begin
      host_sample_q <= host_read_q;
      host_rvalid <= host_sample_q;
    end
  end

  always_ff @(posedge clk) begin
    slice_q <= host_slice;
    slice_q2 <= slice_q;
  end

  always_ff @(posedge clk) begin
    if (host_sample_q)
      host_rdata <= slice_q2 ? read_data[63:32] : read_data[31:0];
  end

endmodule
