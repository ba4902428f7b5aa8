module notch_case (clk_smp, dac_out);
  input clk_smp;
  output dac_out;

  wire [255:0] dac_data;
  wire dac_marker;
  wire clk_block;
  wire clk_dac;

  BUFx4_ASAP7_75t_R u_clk_block (.A(clk_smp), .Y(clk_block));
  BUFx4_ASAP7_75t_R u_clk_dac (.A(clk_smp), .Y(clk_dac));

  seg_channel u_ch0 (
    .clk_smp(clk_block),
    .dac_data(dac_data),
    .dac_marker(dac_marker)
  );

  seg_dac_retime u_dac0 (
    .clk_smp(clk_dac),
    .dac_data(dac_data),
    .dac_marker(dac_marker),
    .dac_out(dac_out)
  );
endmodule
