module seg_ahb_slave (
  input  logic        clk_fab,
  input  logic        ahb_hresetn,
  input  logic        smp_rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_size_ok,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  // sample domain held in reset
  logic smp_running;
  logic smp_held;

  seg_reset_sync u_smp_reset_fab (
    .clk       (clk_fab),
    .rst_in_n  (smp_rst_n),
    .rst_out_n (smp_running)
  );

  assign smp_held = !smp_running;

  // acknowledge from the sample domain
  logic ack_seen;

  seg_sync u_ack_sync (
    .clk (clk_fab),
    .d   (ack),
    .q   (ack_seen)
  );

  // transfer decisions
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  logic       accept;
  logic       pending;
  logic [3:0] settle;
  logic       raise;
  logic       error_first;
  logic       respond_okay;
  logic       respond_error;

  assign accept = ahb_hsel & ahb_hready & (ahb_htrans == NONSEQ | ahb_htrans == SEQ);

  // after a fabric reset the request waits four edges, so that the sample domain sees req low
  // and the acknowledge of an access it was still serving has gone
  assign raise = settle[3] & !ack_seen & !smp_held;

  // smp_held asserts asynchronously, so pending and req leave only from the first ERROR cycle,
  // a flop state, and a late sample of the reset never turns into an OKAY
  assign error_first = ahb_hresp & !ahb_hreadyout;
  assign respond_okay = pending & !error_first & req & ack_seen & !ack_error & !smp_held;
  assign respond_error = pending & !error_first & (smp_held | (req & ack_seen & ack_error));

  // data phase and handshake
  always_ff @(posedge clk_fab) begin
    if (!ahb_hresetn) begin
      settle <= 4'd0;
      pending <= 1'b0;
      req <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else begin
      settle <= {settle[2:0], 1'b1};
      pending <= accept | (pending & !respond_okay & !error_first);
      req <= pending & !respond_okay & !error_first & (req | raise);
      ahb_hreadyout <= !accept & (!pending | respond_okay | error_first);
      ahb_hresp <= respond_error | error_first;
      ahb_hrdata <= (respond_okay & !req_write) ? ack_rdata : 32'd0;
    end
  end

  // held buses, stable while req is high
  always_ff @(posedge clk_fab) begin
    if (ahb_hresetn & accept) begin
      req_write <= ahb_hwrite;
      req_addr <= ahb_haddr;
      req_size_ok <= ahb_hsize == 3'd2;
    end
  end

  // the master holds hwdata through the wait states
  always_ff @(posedge clk_fab) begin
    if (pending & !req)
      req_wdata <= ahb_hwdata;
  end

endmodule
