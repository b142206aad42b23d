// Two-flop synchronizer for levels entering the clk domain.
module rga_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] metastable;

  always_ff @(posedge clk) begin
    metastable <= async_in;
    sync_out <= metastable;
  end

endmodule
