// SoC registers around rga_top at one ingress, one readout and both JTAG data ports.
module soc_wrapper (
  input  clk,
  input  soc_clk,
  input  tck,
  input  soc_tck,
  input  scan_en,
  input  test_mode,
  input  ingress_d,
  input  tdi_d,
  output readout_q,
  output tdo_q);

  wire s_axis_tvalid;
  wire m_axis_tvalid;
  wire tdi;
  wire tdo;

  DFFHQNx1_ASAP7_75t_R soc_ingress (.CLK(soc_clk), .D(ingress_d), .QN(s_axis_tvalid));
  DFFHQNx1_ASAP7_75t_R soc_readout (.CLK(soc_clk), .D(m_axis_tvalid), .QN(readout_q));
  DFFHQNx1_ASAP7_75t_R soc_tdi (.CLK(soc_tck), .D(tdi_d), .QN(tdi));
  DFFHQNx1_ASAP7_75t_R soc_tdo (.CLK(soc_tck), .D(tdo), .QN(tdo_q));

  rga_top u_block (
    .clk           (clk),
    .s_axis_tvalid (s_axis_tvalid),
    .m_axis_tvalid (m_axis_tvalid),
    .tck           (tck),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode));

endmodule
