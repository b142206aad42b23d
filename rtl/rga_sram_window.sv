// Window bank wrapper around the 128x64 two-port register file.
module rga_sram_window (
  input  logic        clk,
  input  logic        test_mode,

  // FUNCTION PORTS
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  // BIST PORTS
  input  logic        bist_select,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [6:0]  bist_address,
  input  logic        bist_write_value);

  logic        macro_write_enable;
  logic        macro_read_enable;
  logic [6:0]  macro_write_address;
  logic [6:0]  macro_read_address;
  logic [63:0] macro_write_data;

  // BIST MUXES
  // Scan patterns would write random data into the array, so both enables stay
  // low in test mode.
  assign macro_write_enable = (bist_select ? bist_write_enable : write_enable) && !test_mode;
  assign macro_read_enable = (bist_select ? bist_read_enable : read_enable) && !test_mode;
  assign macro_write_address = bist_select ? bist_address : write_address;
  assign macro_read_address = bist_select ? bist_address : read_address;
  assign macro_write_data = bist_select ? {64{bist_write_value}} : write_data;

  // MACRO
  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data));

endmodule
