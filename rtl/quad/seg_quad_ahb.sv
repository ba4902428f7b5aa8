module seg_quad_ahb #(
  parameter int CHANNELS = 4
) (
  input  logic                clk_fab,
  input  logic                ahb_hresetn,
  input  logic                ahb_hsel,
  input  logic [17:0]         ahb_haddr,
  input  logic                ahb_hready,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic [CHANNELS-1:0] channel_hsel,
  input  logic [31:0]         channel_hrdata [CHANNELS],
  input  logic [CHANNELS-1:0] channel_hreadyout,
  input  logic [CHANNELS-1:0] channel_hresp,
  input  logic                scan_en,
  input  logic                scan_in,
  output logic                scan_out
);

  logic [1:0] select_q;

  // address phase
  always_comb begin
    channel_hsel = '0;
    channel_hsel[ahb_haddr[17:16]] = ahb_hsel;
  end

  // data-phase owner, held through wait states
  always_ff @(posedge clk_fab) begin
    if (scan_en)
      select_q <= {select_q[0], scan_in};
    else if (!ahb_hresetn)
      select_q <= '0;
    else if (ahb_hready)
      select_q <= ahb_haddr[17:16];
  end

  assign scan_out = select_q[1];

  // response
  assign ahb_hrdata = channel_hrdata[select_q];
  assign ahb_hreadyout = channel_hreadyout[select_q];
  assign ahb_hresp = channel_hresp[select_q];

endmodule
