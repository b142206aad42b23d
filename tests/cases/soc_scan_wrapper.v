// SoC registers around rga_top at scan_en and every scan_in bit, for scan shift.
module soc_scan_wrapper (
  input         clk,
  input         soc_clk,
  input         tck,
  input         soc_tck,
  input         test_mode,
  input         scan_en_d,
  input  [27:0] scan_in_d);

  wire        scan_en;
  wire [27:0] scan_in;

  DFFHQNx1_ASAP7_75t_R soc_scan_en (.CLK(soc_clk), .D(scan_en_d), .QN(scan_en));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_0 (.CLK(soc_clk), .D(scan_in_d[0]), .QN(scan_in[0]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_1 (.CLK(soc_clk), .D(scan_in_d[1]), .QN(scan_in[1]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_2 (.CLK(soc_clk), .D(scan_in_d[2]), .QN(scan_in[2]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_3 (.CLK(soc_clk), .D(scan_in_d[3]), .QN(scan_in[3]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_4 (.CLK(soc_clk), .D(scan_in_d[4]), .QN(scan_in[4]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_5 (.CLK(soc_clk), .D(scan_in_d[5]), .QN(scan_in[5]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_6 (.CLK(soc_clk), .D(scan_in_d[6]), .QN(scan_in[6]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_7 (.CLK(soc_clk), .D(scan_in_d[7]), .QN(scan_in[7]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_8 (.CLK(soc_clk), .D(scan_in_d[8]), .QN(scan_in[8]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_9 (.CLK(soc_clk), .D(scan_in_d[9]), .QN(scan_in[9]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_10 (.CLK(soc_clk), .D(scan_in_d[10]), .QN(scan_in[10]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_11 (.CLK(soc_clk), .D(scan_in_d[11]), .QN(scan_in[11]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_12 (.CLK(soc_clk), .D(scan_in_d[12]), .QN(scan_in[12]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_13 (.CLK(soc_clk), .D(scan_in_d[13]), .QN(scan_in[13]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_14 (.CLK(soc_clk), .D(scan_in_d[14]), .QN(scan_in[14]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_15 (.CLK(soc_clk), .D(scan_in_d[15]), .QN(scan_in[15]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_16 (.CLK(soc_clk), .D(scan_in_d[16]), .QN(scan_in[16]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_17 (.CLK(soc_clk), .D(scan_in_d[17]), .QN(scan_in[17]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_18 (.CLK(soc_clk), .D(scan_in_d[18]), .QN(scan_in[18]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_19 (.CLK(soc_clk), .D(scan_in_d[19]), .QN(scan_in[19]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_20 (.CLK(soc_clk), .D(scan_in_d[20]), .QN(scan_in[20]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_21 (.CLK(soc_clk), .D(scan_in_d[21]), .QN(scan_in[21]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_22 (.CLK(soc_clk), .D(scan_in_d[22]), .QN(scan_in[22]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_23 (.CLK(soc_clk), .D(scan_in_d[23]), .QN(scan_in[23]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_24 (.CLK(soc_clk), .D(scan_in_d[24]), .QN(scan_in[24]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_25 (.CLK(soc_clk), .D(scan_in_d[25]), .QN(scan_in[25]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_26 (.CLK(soc_clk), .D(scan_in_d[26]), .QN(scan_in[26]));
  DFFHQNx1_ASAP7_75t_R soc_scan_in_27 (.CLK(soc_clk), .D(scan_in_d[27]), .QN(scan_in[27]));

  rga_top u_block (
    .clk       (clk),
    .tck       (tck),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in));

endmodule
