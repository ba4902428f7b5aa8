module seg_quad (
  input  logic         clk_smp,
  input  logic         smp_rst_n,
  input  logic         clk_fab,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [17:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         frame_sync,
  output logic [3:0]   dac_out,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int CHANNELS = 4;

  logic [CHANNELS-1:0] channel_hsel;
  logic [31:0]         channel_hrdata [CHANNELS];
  logic [CHANNELS-1:0] channel_hreadyout;
  logic [CHANNELS-1:0] channel_hresp;
  logic [31:0]         channel_scan_in [CHANNELS];
  logic [31:0]         channel_scan_out [CHANNELS];
  logic                host_scan_out;
  logic                frame_sync_q;

  // host decoder, whose two select flops head chain 0
  seg_quad_ahb #(
    .CHANNELS (CHANNELS)
  ) u_ahb (
    .clk_fab           (clk_fab),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .channel_hsel      (channel_hsel),
    .channel_hrdata    (channel_hrdata),
    .channel_hreadyout (channel_hreadyout),
    .channel_hresp     (channel_hresp),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0]),
    .scan_out          (host_scan_out)
  );

  // frame sync, captured once for all four channels; heads chain 1
  always_ff @(posedge clk_smp)
    frame_sync_q <= scan_en ? scan_in[1] : frame_sync;

  // chain heads into the first channel
  seg_quad_lockup u_lockup_host (
    .clk (clk_fab),
    .d   (host_scan_out),
    .q   (channel_scan_in[0][0])
  );

  seg_quad_lockup u_lockup_frame (
    .clk (clk_smp),
    .d   (frame_sync_q),
    .q   (channel_scan_in[0][1])
  );

  assign channel_scan_in[0][31:2] = scan_in[31:2];

  // hops between channels, latched on the sending channel's clk_smp branch
  for (genvar channel = 1; channel < CHANNELS; channel++) begin : gen_hop
    for (genvar chain = 0; chain < 32; chain++) begin : gen_chain
      seg_quad_lockup u_lockup (
        .clk (clk_smp),
        .d   (channel_scan_out[channel-1][chain]),
        .q   (channel_scan_in[channel][chain])
      );
    end
  end

  assign scan_out = channel_scan_out[CHANNELS-1];

  // channels and their DAC retiming blocks
  logic [255:0] dac_data_0;
  logic         dac_marker_0;

  seg_channel u_ch0 (
    .clk_smp       (clk_smp),
    .smp_rst_n     (smp_rst_n),
    .clk_fab       (clk_fab),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (channel_hsel[0]),
    .ahb_haddr     (ahb_haddr[15:0]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (channel_hrdata[0]),
    .ahb_hreadyout (channel_hreadyout[0]),
    .ahb_hresp     (channel_hresp[0]),
    .frame_sync    (frame_sync_q),
    .dac_data      (dac_data_0),
    .dac_marker    (dac_marker_0),
    .scan_en       (scan_en),
    .scan_in       (channel_scan_in[0]),
    .scan_out      (channel_scan_out[0])
  );

  seg_dac_retime u_dac0 (
    .clk_smp    (clk_smp),
    .dac_data   (dac_data_0),
    .dac_marker (dac_marker_0),
    .dac_out    (dac_out[0])
  );

  logic [255:0] dac_data_1;
  logic         dac_marker_1;

  seg_channel u_ch1 (
    .clk_smp       (clk_smp),
    .smp_rst_n     (smp_rst_n),
    .clk_fab       (clk_fab),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (channel_hsel[1]),
    .ahb_haddr     (ahb_haddr[15:0]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (channel_hrdata[1]),
    .ahb_hreadyout (channel_hreadyout[1]),
    .ahb_hresp     (channel_hresp[1]),
    .frame_sync    (frame_sync_q),
    .dac_data      (dac_data_1),
    .dac_marker    (dac_marker_1),
    .scan_en       (scan_en),
    .scan_in       (channel_scan_in[1]),
    .scan_out      (channel_scan_out[1])
  );

  seg_dac_retime u_dac1 (
    .clk_smp    (clk_smp),
    .dac_data   (dac_data_1),
    .dac_marker (dac_marker_1),
    .dac_out    (dac_out[1])
  );

  logic [255:0] dac_data_2;
  logic         dac_marker_2;

  seg_channel u_ch2 (
    .clk_smp       (clk_smp),
    .smp_rst_n     (smp_rst_n),
    .clk_fab       (clk_fab),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (channel_hsel[2]),
    .ahb_haddr     (ahb_haddr[15:0]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (channel_hrdata[2]),
    .ahb_hreadyout (channel_hreadyout[2]),
    .ahb_hresp     (channel_hresp[2]),
    .frame_sync    (frame_sync_q),
    .dac_data      (dac_data_2),
    .dac_marker    (dac_marker_2),
    .scan_en       (scan_en),
    .scan_in       (channel_scan_in[2]),
    .scan_out      (channel_scan_out[2])
  );

  seg_dac_retime u_dac2 (
    .clk_smp    (clk_smp),
    .dac_data   (dac_data_2),
    .dac_marker (dac_marker_2),
    .dac_out    (dac_out[2])
  );

  logic [255:0] dac_data_3;
  logic         dac_marker_3;

  seg_channel u_ch3 (
    .clk_smp       (clk_smp),
    .smp_rst_n     (smp_rst_n),
    .clk_fab       (clk_fab),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (channel_hsel[3]),
    .ahb_haddr     (ahb_haddr[15:0]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (channel_hrdata[3]),
    .ahb_hreadyout (channel_hreadyout[3]),
    .ahb_hresp     (channel_hresp[3]),
    .frame_sync    (frame_sync_q),
    .dac_data      (dac_data_3),
    .dac_marker    (dac_marker_3),
    .scan_en       (scan_en),
    .scan_in       (channel_scan_in[3]),
    .scan_out      (channel_scan_out[3])
  );

  seg_dac_retime u_dac3 (
    .clk_smp    (clk_smp),
    .dac_data   (dac_data_3),
    .dac_marker (dac_marker_3),
    .dac_out    (dac_out[3])
  );

endmodule
