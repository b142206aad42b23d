// Beat-dealing spine with its deal stage and launch registers.
module rga_spine #(parameter int SLICES = 6) (
  input  logic              clk,
  input  logic              rst,

  // FROM THE PARSER
  input  logic [511:0]      ingress_data,
  input  logic [SLICES-1:0] deal_valid,
  input  logic [SLICES-1:0] deal_abort,
  input  logic              deal_read_start,
  output logic              readout_start,      // deal stage, also starts the readout arbiter

  // TO THE SLICES
  output logic [SLICES-1:0] beat_valid,
  output logic [SLICES-1:0] beat_abort,
  output logic [511:0]      beat_data,
  output logic              read_start);

  // DEAL STAGE
  logic [SLICES-1:0] dealt_valid;
  logic [SLICES-1:0] dealt_abort;
  logic [511:0]      dealt_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      dealt_valid <= '0;
      dealt_abort <= '0;
      readout_start <= 1'b0;
    end else begin
      dealt_valid <= deal_valid;
      dealt_abort <= deal_abort;
      readout_start <= deal_read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (deal_valid != '0) begin
      dealt_data <= ingress_data;
    end
  end

  // LAUNCH REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= '0;
      beat_abort <= '0;
      read_start <= 1'b0;
    end else begin
      beat_valid <= dealt_valid;
      beat_abort <= dealt_abort;
      read_start <= readout_start;
    end
  end

  always_ff @(posedge clk) begin
    if (dealt_valid != '0) begin
      beat_data <= dealt_data;
    end
  end

endmodule
