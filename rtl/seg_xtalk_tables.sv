module seg_xtalk_tables (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               host_owns,
  input  logic [19:0]        window,
  input  logic               window_valid,
  input  logic [1:0]         cfg_table_set,
  input  logic [5:0]         host_addr,
  input  logic [2:0]         host_slice,
  input  logic [255:0]       host_wdata,
  input  logic [4:0]         host_table_write,
  input  logic [4:0]         host_table_read,
  output logic [5*256-1:0]   words,
  output logic [31:0]        table_rdata,
  output logic               table_rvalid
);

  logic [255:0] read_data [5];
  logic [255:0] write_data_q;

  // host write data registered beside the tables, so that the wide bus from the register bank
  // gets a whole cycle, and the macros write it one edge later
  always_ff @(posedge clk) begin
    write_data_q <= host_wdata;
  end

  for (genvar g = 0; g < 5; g++) begin : gen_table
    logic       read;
    logic       write;
    logic [5:0] address;

    // address {SET, W[4g+3:4g]} registered at edge 2, or the host's word while stopped
    assign read = host_owns ? host_table_read[g] : window_valid;
    assign write = host_owns & host_table_write[g];
    assign address = host_owns ? host_addr : {cfg_table_set, window[4*g+:4]};

    seg_sram_table u_table (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .read       (read),
      .write      (write),
      .address    (address),
      .write_data (write_data_q),
      .read_data  (read_data[g])
    );

    // output register beside the pins, edge 4
    always_ff @(posedge clk) begin
      words[256*g+:256] <= read_data[g];
    end
  end

  // host read: address registered, macro read, output register, slice of each table, then
  // the table. The select starts at the output registers and takes two edges, because the
  // 1,280 bits that it chooses from span both table columns.
  logic [4:0]  host_read_q;
  logic [4:0]  host_sample_q;
  logic [4:0]  host_select_q;
  logic [4:0]  host_pick_q;
  logic [2:0]  slice_q;
  logic [2:0]  slice_q2;
  logic [2:0]  slice_q3;
  logic [31:0] host_word_q [5];
  logic [31:0] selected;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_read_q <= 5'd0;
      host_sample_q <= 5'd0;
      host_select_q <= 5'd0;
      host_pick_q <= 5'd0;
      table_rvalid <= 1'b0;
    end else begin
      host_read_q <= host_owns ? host_table_read : 5'd0;
      host_sample_q <= host_read_q;
      host_select_q <= host_sample_q;
      host_pick_q <= host_select_q;
      table_rvalid <= |host_pick_q;
    end
  end

  always_ff @(posedge clk) begin
    slice_q <= host_slice;
    slice_q2 <= slice_q;
    slice_q3 <= slice_q2;
  end

  for (genvar g = 0; g < 5; g++) begin : gen_slice
    always_ff @(posedge clk) begin
      if (host_select_q[g])
        host_word_q[g] <= words[256*g+32*slice_q3+:32];
    end
  end

  always_comb begin
    selected = 32'd0;
    for (int g = 0; g < 5; g++) begin
      if (host_pick_q[g])
        selected = host_word_q[g];
    end
  end

  always_ff @(posedge clk) begin
    if (|host_pick_q)
      table_rdata <= selected;
  end

endmodule
