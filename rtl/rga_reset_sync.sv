// Block reset synchronizer with a test-mode bypass.
module rga_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_req
);

  logic rst_n_synchronized;

  // Both edges of rst_n pass the two flops, so reset_req changes only on clk edges.
  rga_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_synchronized)
  );

  // Scan patterns drive the reset straight from the pin
  assign reset_req = test_mode ? !rst_n : !rst_n_synchronized;

endmodule
