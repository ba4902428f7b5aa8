// Behavioural model of the DAC retiming block for the four-channel trial. The serializer and the
// analog driver are not modelled: dac_out follows the retimed marker, so that a bench can see
// each channel's frame start at the chip's port. The retimed sample word goes to the package
// seg_quad_probe, which must be compiled first.
module seg_dac_retime (
  input  logic         clk_smp,
  input  logic [255:0] dac_data,
  input  logic         dac_marker,
  output logic         dac_out
);

  logic         marker_q;
  string        path;
  int           channel;

  // the channel number is the last digit in the instance path (u_dac0 to u_dac3)
  initial begin
    path = $sformatf("%m");
    channel = -1;
    for (int index = 0; index < path.len(); index++)
      if (path.getc(index) >= "0" && path.getc(index) <= "9")
        channel = int'(path.getc(index)) - int'("0");
    if (channel < 0 || channel > 3)
      $error("seg_dac_retime: no channel number in %s", path);
  end

  always_ff @(posedge clk_smp)
    marker_q <= dac_marker;

  assign dac_out = marker_q;

  // the retimed sample word is kept in the package
  always @(posedge clk_smp)
    seg_quad_probe::sample_word[channel] <= dac_data;

endmodule
