// Four-state model of the single-port grid bank macro for the gate-level checks.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // The array and rd_out start unknown, as the macro does at power-up
  logic [127:0] memory [256];

  // PORT
  // A write replaces the whole word and leaves rd_out as it was. An unknown
  // enable or address spoils rd_out, and every word if a write may happen.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in))
      memory[addr_in] <= wd_in;
    else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in))
      rd_out <= memory[addr_in];
    else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0)
        for (int i = 0; i < 256; i++)
          memory[i] <= 'x;
    end
  end

endmodule
