// Block view test top

module view_top (
  input  clk,
  input  tck,
  input  data_in,
  input  ready_in,
  output data_out,
  output ready_out,
  output tdo_out
);

  wire launch_data;
  wire launch_ready;
  wire [191:0] block_tdata;
  wire block_ready;
  wire block_tdo;

  // Drive two block inputs from flops
  DFFHQNx1_ASAP7_75t_R u_launch_data (.CLK(clk), .D(data_in), .QN(launch_data));
  DFFHQNx1_ASAP7_75t_R u_launch_ready (.CLK(clk), .D(ready_in), .QN(launch_ready));

  guillemot_dfu u_dfu (
    .clk(clk),
    .tck(tck),
    .s_axis_tdata({191'b0, launch_data}),
    .m_axis_tready(launch_ready),
    .m_axis_tdata(block_tdata),
    .s_axis_tready(block_ready),
    .tdo(block_tdo)
  );

  // Capture three block outputs in flops
  DFFHQNx1_ASAP7_75t_R u_capture_data (.CLK(clk), .D(block_tdata[0]), .QN(data_out));
  DFFHQNx1_ASAP7_75t_R u_capture_ready (.CLK(clk), .D(block_ready), .QN(ready_out));
  DFFHQNx1_ASAP7_75t_R u_capture_tdo (.CLK(tck), .D(block_tdo), .QN(tdo_out));

endmodule
