// Polar unit that turns a cell position into window bins and fractions.
module rga_polar #(parameter int SIDE_WIDTH = 8) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic [31:0]           in_x,
  input  logic [31:0]           in_y,
  input  logic [15:0]           in_range_scale,
  input  logic [15:0]           in_az_scale,
  input  logic [15:0]           in_r0,
  input  logic [15:0]           in_a0,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic                  out_inside,
  output logic [4:0]            out_ri,
  output logic [7:0]            out_fr,
  output logic [4:0]            out_ai,
  output logic [7:0]            out_fa,
  output logic [SIDE_WIDTH-1:0] out_side);

  localparam int LATENCY = 16;

  // CARRIED ALONG
  logic [LATENCY:1]        valid_stage;
  logic [SIDE_WIDTH-1:0]   side_stage [1:LATENCY];
  logic                    rejected_stage [1:15];     // far or behind
  logic signed [17:0]      x_stage [1:10];
  logic [15:0]             range_scale_stage [1:13];
  logic [15:0]             az_scale_stage [1:13];
  logic [15:0]             r0_stage [1:14];
  logic signed [15:0]      a0_stage [1:14];
  logic [4:0]              normalize_shift_stage [4:12];
  logic [4:0]              sine_shift_stage [4:12];
  logic [17:0]             mantissa_stage [5:10];
  logic [16:0]             seed_stage [6:9];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LATENCY-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    side_stage[1] <= in_side;
    x_stage[1] <= in_x[25:8];
    range_scale_stage[1] <= in_range_scale;
    az_scale_stage[1] <= in_az_scale;
    r0_stage[1] <= in_r0;
    a0_stage[1] <= in_a0;
    for (int stage = 2; stage <= LATENCY; stage++) begin
      side_stage[stage] <= side_stage[stage-1];
    end
    for (int stage = 2; stage <= 15; stage++) begin
      rejected_stage[stage] <= rejected_stage[stage-1];
    end
    for (int stage = 2; stage <= 10; stage++) begin
      x_stage[stage] <= x_stage[stage-1];
    end
    for (int stage = 2; stage <= 13; stage++) begin
      range_scale_stage[stage] <= range_scale_stage[stage-1];
      az_scale_stage[stage] <= az_scale_stage[stage-1];
    end
    for (int stage = 2; stage <= 14; stage++) begin
      r0_stage[stage] <= r0_stage[stage-1];
      a0_stage[stage] <= a0_stage[stage-1];
    end
    for (int stage = 5; stage <= 12; stage++) begin
      normalize_shift_stage[stage] <= normalize_shift_stage[stage-1];
      sine_shift_stage[stage] <= sine_shift_stage[stage-1];
    end
    for (int stage = 6; stage <= 10; stage++) begin
      mantissa_stage[stage] <= mantissa_stage[stage-1];
    end
    for (int stage = 7; stage <= 9; stage++) begin
      seed_stage[stage] <= seed_stage[stage-1];
    end
  end

  // STAGE 1 FAR AND BEHIND
  logic               far;
  logic               behind;
  logic signed [17:0] y;

  assign far = (in_x[31:25] != {7{in_x[25]}}) || (in_y[31:25] != {7{in_y[25]}});
  assign behind = in_y[25] || (in_y[25:8] == '0);

  always_ff @(posedge clk) begin
    rejected_stage[1] <= far || behind;
    y <= in_y[25:8];
  end

  // STAGE 2 SQUARE PARTIAL PRODUCTS
  logic signed [26:0] square_x_low;
  logic signed [26:0] square_x_high;
  logic signed [26:0] square_y_low;
  logic signed [26:0] square_y_high;

  always_ff @(posedge clk) begin
    square_x_low <= x_stage[1] * signed'({1'b0, x_stage[1][8:0]});
    square_x_high <= x_stage[1] * signed'(x_stage[1][17:9]);
    square_y_low <= y * signed'({1'b0, y[8:0]});
    square_y_high <= y * signed'(y[17:9]);
  end

  // STAGE 3 SUM OF SQUARES
  logic [35:0] square_sum;

  always_ff @(posedge clk) begin
    square_sum <= {square_x_high, 9'd0} + 36'(square_x_low) + {square_y_high, 9'd0} + 36'(square_y_low);
  end

  // STAGE 4 LEADING BIT PAIR
  logic [4:0]  leading_shift;
  logic [4:0]  leading_sine_shift;
  logic [35:0] square_sum_held;

  always_comb begin
    leading_shift = 5'd17;
    leading_sine_shift = 5'd0;
    for (int pair = 0; pair < 18; pair++) begin
      if (square_sum[2*pair +: 2] != 2'b00) begin
        leading_shift = 5'(17 - pair);
        leading_sine_shift = 5'(pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    normalize_shift_stage[4] <= leading_shift;
    sine_shift_stage[4] <= leading_sine_shift;
    square_sum_held <= square_sum;
  end

  // STAGE 5 NORMALIZE
  logic [35:0] normalized;

  assign normalized = square_sum_held << {normalize_shift_stage[4], 1'b0};

  always_ff @(posedge clk) begin
    mantissa_stage[5] <= normalized[35:18];
  end

  // STAGE 6 TABLE
  logic [16:0] table_seed;
  logic [17:0] table_seed_square;
  logic [17:0] seed_square;

  rga_rsqrt_rom rsqrt_rom (
    .index       (mantissa_stage[5][17:11]),
    .seed        (table_seed),
    .seed_square (table_seed_square));

  always_ff @(posedge clk) begin
    seed_stage[6] <= table_seed;
    seed_square <= table_seed_square;
  end

  // STAGE 7 NEWTON PARTIAL PRODUCTS
  // t2 = (u * t1) >> 18 stays within 65536 +- 1009 for every u, so only product
  // bits 28:18 are kept and the correction 65536 - t2 fits in 11 signed bits.
  logic [28:0] newton_low;
  logic [19:0] newton_high;

  always_ff @(posedge clk) begin
    newton_low <= 29'(mantissa_stage[6] * seed_square[8:0]);
    newton_high <= 20'(mantissa_stage[6] * seed_square[17:9]);
  end

  // STAGE 8 NEWTON CORRECTION
  logic [28:0]        newton_sum;
  logic signed [10:0] correction;

  assign newton_sum = newton_low + {newton_high, 9'd0};

  always_ff @(posedge clk) begin
    correction <= -signed'(newton_sum[28:18]);
  end

  // STAGE 9 CORRECTION PRODUCT
  logic signed [27:0] seed_correction;

  always_ff @(posedge clk) begin
    seed_correction <= signed'({1'b0, seed_stage[8]}) * correction;
  end

  // STAGE 10 RECIPROCAL SQUARE ROOT
  // q1 = (q0 * (131072 + correction)) >> 17 = q0 + ((q0 * correction) >> 17)
  logic [16:0] rsqrt;

  always_ff @(posedge clk) begin
    rsqrt <= seed_stage[9] + 17'(seed_correction >>> 17);
  end

  // STAGE 11 RANGE AND SINE PARTIAL PRODUCTS
  logic [26:0]        range_low;
  logic [25:0]        range_high;
  logic signed [26:0] sine_low;
  logic signed [25:0] sine_high;

  always_ff @(posedge clk) begin
    range_low <= mantissa_stage[10] * rsqrt[8:0];
    range_high <= mantissa_stage[10] * rsqrt[16:9];
    sine_low <= x_stage[10] * signed'({1'b0, rsqrt[8:0]});
    sine_high <= x_stage[10] * signed'({1'b0, rsqrt[16:9]});
  end

  // STAGE 12 RANGE AND SINE PRODUCTS
  logic [33:0]        range_sum;
  logic signed [34:0] sine_sum;
  logic [33:14]       range_product;
  logic signed [34:1] sine_product;

  assign range_sum = 34'(range_low) + 34'({range_high, 9'd0});
  assign sine_sum = 35'(sine_low) + {sine_high, 9'd0};

  always_ff @(posedge clk) begin
    range_product <= range_sum[33:14];
    sine_product <= sine_sum[34:1];
  end

  // STAGE 13 DENORMALIZE
  logic signed [33:0] sine_shifted;
  logic [19:0]        range;
  logic signed [17:0] sine;

  assign sine_shifted = sine_product >>> sine_shift_stage[12];

  always_ff @(posedge clk) begin
    range <= range_product >> normalize_shift_stage[12];
    sine <= sine_shifted[17:0];
  end

  // STAGE 14 BIN PARTIAL PRODUCTS
  logic [27:0]        range_bin_low;
  logic [27:0]        range_bin_high;
  logic signed [25:0] azimuth_bin_low;
  logic signed [25:0] azimuth_bin_high;

  always_ff @(posedge clk) begin
    range_bin_low <= range * range_scale_stage[13][7:0];
    range_bin_high <= range * range_scale_stage[13][15:8];
    azimuth_bin_low <= sine * signed'({1'b0, az_scale_stage[13][7:0]});
    azimuth_bin_high <= sine * signed'({1'b0, az_scale_stage[13][15:8]});
  end

  // STAGE 15 WINDOW POSITION
  // The origin is subtracted ahead of the shift, which is exact because 256 * r0
  // and 256 * a0 are whole bins.
  logic [36:0]        range_window_sum;
  logic signed [40:0] azimuth_window_sum;
  logic signed [26:0] range_window;
  logic signed [24:0] azimuth_window;

  assign range_window_sum = 37'(range_bin_low) + 37'({range_bin_high, 8'd0}) - 37'({r0_stage[14], 18'd0});
  assign azimuth_window_sum = 41'(azimuth_bin_low) + (41'(azimuth_bin_high) <<< 8) - (41'(a0_stage[14]) <<< 24);

  always_ff @(posedge clk) begin
    range_window <= range_window_sum[36:10];
    azimuth_window <= azimuth_window_sum[40:16];
  end

  // STAGE 16 INSIDE TEST
  logic range_inside;
  logic azimuth_inside;

  assign range_inside = (range_window[26:13] == '0) && (range_window[12:8] != 5'd31);
  assign azimuth_inside = (azimuth_window[24:13] == '0) && (azimuth_window[12:8] != 5'd31);

  always_ff @(posedge clk) begin
    out_inside <= !rejected_stage[15] && range_inside && azimuth_inside;
    out_ri <= range_window[12:8];
    out_fr <= range_window[7:0];
    out_ai <= azimuth_window[12:8];
    out_fa <= azimuth_window[7:0];
  end

  assign out_valid = valid_stage[LATENCY];
  assign out_side = side_stage[LATENCY];

endmodule
