// Grid bank wrapper around the 256x128 single-port RAM.
module rga_sram_grid (
  input  logic         clk,
  input  logic         test_mode,

  // FUNCTION PORT
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,

  // BIST PORT
  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write_enable,
  input  logic [7:0]   bist_address,
  input  logic         bist_write_value);

  logic         macro_enable;
  logic         macro_write_enable;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;

  // BIST MUXES
  // Scan patterns would write random data into the array, so the enables stay
  // low in test mode.
  assign macro_enable = (bist_select ? bist_enable : enable) && !test_mode;
  assign macro_write_enable = (bist_select ? bist_write_enable : write_enable) && !test_mode;
  assign macro_address = bist_select ? bist_address : address;
  assign macro_write_data = bist_select ? {128{bist_write_value}} : write_data;

  // MACRO
  fakeram_256x128 u_ram (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (macro_write_enable),
    .addr_in(macro_address),
    .wd_in  (macro_write_data),
    .rd_out (read_data));

endmodule
