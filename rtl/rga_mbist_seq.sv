// Memory BIST sequencer on the clk side of the run and done levels.
module rga_mbist_seq #(
  parameter int SLICES = 6
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              run_level,
  output logic              mbist_run,
  input  logic [SLICES-1:0] slice_done,
  input  logic [SLICES-1:0][7:0] slice_fail,
  output logic              done_level,
  output logic [SLICES-1:0][7:0] fail_bits
);

  logic run_synchronized;
  logic run_previous;
  logic run_next;
  logic done_next;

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
      done_level <= done_next;
    end
  end

  // FAIL BITS
  // The TAP reads the fail bits while its run level and its synchronized copy
  // of done are both high, which lasts two tck edges past the rst that clears
  // done and the slices' own results. The bits are therefore taken once, as
  // done rises, and kept until the run level falls.
  assign done_next = run_next && (&slice_done);

  always_ff @(posedge clk) begin
    if (!run_synchronized)
      fail_bits <= '0;
    else if (!rst && !done_level && done_next)
      fail_bits <= slice_fail;
  end

endmodule
