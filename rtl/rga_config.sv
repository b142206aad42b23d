// Configuration registers, error counters and the STATUS snapshot.
module rga_config (
  input  logic        clk,
  input  logic        rst,

  // POSE HEADER
  input  logic        pose_write,
  input  logic        header_seed,
  input  logic [2:0]  header_k,
  input  logic [31:0] header_x,
  input  logic [31:0] header_y,
  input  logic [15:0] header_cos,
  input  logic [15:0] header_sin,
  input  logic [15:0] header_range_scale,
  input  logic [15:0] header_az_scale,

  // POSE
  output logic        pose_seed,
  output logic [2:0]  pose_k,
  output logic [31:0] pose_x,
  output logic [31:0] pose_y,
  output logic [15:0] pose_cos,
  output logic [15:0] pose_sin,
  output logic [15:0] range_scale,
  output logic [15:0] az_scale,

  // ERRORS
  input  logic        error_type,
  input  logic        error_tlast,
  input  logic        error_header,
  input  logic        error_order,

  // STATUS
  input  logic        status_request,     // synchronized
  output logic        status_ready,
  output logic [31:0] status_counters);

  // POSE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      pose_seed <= 1'b0;
      pose_k <= '0;
      pose_x <= '0;
      pose_y <= '0;
      pose_cos <= '0;
      pose_sin <= '0;
      range_scale <= '0;
      az_scale <= '0;
    end else if (pose_write) begin
      pose_seed <= header_seed;
      pose_k <= header_k;
      pose_x <= header_x;
      pose_y <= header_y;
      pose_cos <= header_cos;
      pose_sin <= header_sin;
      range_scale <= header_range_scale;
      az_scale <= header_az_scale;
    end
  end

  // ERROR COUNTERS
  logic [3:0]      count_enable;
  logic [3:0][7:0] counter;

  assign count_enable = {error_order, error_header, error_tlast, error_type};

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (count_enable[index] && (counter[index] != 8'hFF)) begin
          counter[index] <= counter[index] + 8'd1;
        end
      end
    end
  end

  // STATUS SNAPSHOT
  // The counters are copied once per request and held while ready is high,
  // because the TAP reads them in the tck domain. Only the request's fall
  // clears the snapshot, so rst leaves a snapshot that is being read alone, and
  // a request made during rst is answered once rst ends.
  always_ff @(posedge clk) begin
    if (!status_request) begin
      status_ready <= 1'b0;
      status_counters <= '0;
    end else if (!status_ready && !rst) begin
      status_ready <= 1'b1;
      status_counters <= counter;
    end
  end

endmodule
