// Four-state model of the two-port window bank macro for the gate-level checks.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  // The array and rdata_out start unknown, as the macro does at power-up
  logic [63:0] memory [128];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in))
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      for (int i = 0; i < 128; i++)
        memory[i] <= 'x;
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in))
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= 'x;
  end

endmodule
