// Memory BIST sequencer on the clk side of the run and done levels.
module rga_mbist_seq #(
  parameter int SLICES = 6
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              run_level,
  output logic              mbist_run,
  input  logic [SLICES-1:0] slice_done,
  output logic              done_level
);

  logic run_synchronized;
  logic run_previous;
  logic run_next;

  // RUN LEVEL CROSSING
  rga_sync u_run_sync (
    .clk      (clk),
    .async_in (run_level),
    .sync_out (run_synchronized)
  );

  // START AND ABORT
  always_comb begin
    run_next = mbist_run;
    if (!run_synchronized)
      run_next = 1'b0;
    else if (!run_previous)
      run_next = 1'b1;
  end

  // The edge reference resets to 1, so a level that is already high when rst ends
  // starts no run until it has been low.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_previous <= 1'b1;
      mbist_run <= 1'b0;
      done_level <= 1'b0;
    end
    else begin
      run_previous <= run_synchronized;
      mbist_run <= run_next;
      done_level <= run_next && (&slice_done);
    end
  end

endmodule
