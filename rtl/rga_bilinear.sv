// Bilinear interpolator with two azimuth lerps followed by the range lerp.
module rga_bilinear (
  input  logic        clk,
  input  logic        rst,

  // GATHERED CELLS
  input  logic        in_valid,
  input  logic        in_inside,
  input  logic [15:0] in_s00,
  input  logic [15:0] in_s01,
  input  logic [15:0] in_s10,
  input  logic [15:0] in_s11,
  input  logic [7:0]  in_fr,
  input  logic [7:0]  in_fa,
  input  logic        in_seed_tile,
  input  logic [2:0]  in_k,
  input  logic [4:0]  in_tile,
  input  logic [7:0]  in_index,

  // CELL AT STAGE 4, FOR THE GRID WORD READ
  output logic        early_valid,
  output logic [4:0]  early_tile,
  output logic [7:0]  early_index,

  // INTERPOLATED CELLS
  output logic        out_valid,
  output logic [15:0] out_power,
  output logic        out_inside,
  output logic        out_seed_tile,
  output logic [2:0]  out_k,
  output logic [4:0]  out_tile,
  output logic [7:0]  out_index);

  localparam int STAGES = 6;

  // CARRIED ALONG
  logic [STAGES:1] valid_stage;
  logic            inside_stage [1:STAGES];
  logic            seed_tile_stage [1:STAGES];
  logic [2:0]      k_stage [1:STAGES];
  logic [4:0]      tile_stage [1:STAGES];
  logic [7:0]      index_stage [1:STAGES];
  logic [7:0]      fr_stage [1:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[STAGES-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    inside_stage[1] <= in_inside;
    seed_tile_stage[1] <= in_seed_tile;
    k_stage[1] <= in_k;
    tile_stage[1] <= in_tile;
    index_stage[1] <= in_index;
    fr_stage[1] <= in_fr;
    for (int stage = 2; stage <= STAGES; stage++) begin
      inside_stage[stage] <= inside_stage[stage-1];
      seed_tile_stage[stage] <= seed_tile_stage[stage-1];
      k_stage[stage] <= k_stage[stage-1];
      tile_stage[stage] <= tile_stage[stage-1];
      index_stage[stage] <= index_stage[stage-1];
    end
    for (int stage = 2; stage <= 4; stage++) begin
      fr_stage[stage] <= fr_stage[stage-1];
    end
  end

  // STAGE 1 AZIMUTH DIFFERENCES
  logic signed [16:0] near_difference;
  logic signed [16:0] far_difference;
  logic [15:0]        near_base_1;
  logic [15:0]        far_base_1;
  logic [7:0]         fa_1;

  always_ff @(posedge clk) begin
    near_difference <= signed'({1'b0, in_s01}) - signed'({1'b0, in_s00});
    far_difference <= signed'({1'b0, in_s11}) - signed'({1'b0, in_s10});
    near_base_1 <= in_s00;
    far_base_1 <= in_s10;
    fa_1 <= in_fa;
  end

  // STAGE 2 AZIMUTH PRODUCTS
  logic signed [25:0] near_product;
  logic signed [25:0] far_product;
  logic [15:0]        near_base_2;
  logic [15:0]        far_base_2;

  always_ff @(posedge clk) begin
    near_product <= near_difference * signed'({1'b0, fa_1});
    far_product <= far_difference * signed'({1'b0, fa_1});
    near_base_2 <= near_base_1;
    far_base_2 <= far_base_1;
  end

  // STAGE 3 AZIMUTH LERPS
  // Each lerp stays between its two samples, so 16 bits hold the sum.
  logic [15:0] near_lerp;
  logic [15:0] far_lerp;

  always_ff @(posedge clk) begin
    near_lerp <= near_base_2 + 16'(near_product >>> 8);
    far_lerp <= far_base_2 + 16'(far_product >>> 8);
  end

  // STAGE 4 RANGE DIFFERENCE
  logic signed [16:0] range_difference;
  logic [15:0]        near_lerp_4;

  always_ff @(posedge clk) begin
    range_difference <= signed'({1'b0, far_lerp}) - signed'({1'b0, near_lerp});
    near_lerp_4 <= near_lerp;
  end

  assign early_valid = valid_stage[4];
  assign early_tile = tile_stage[4];
  assign early_index = index_stage[4];

  // STAGE 5 RANGE PRODUCT
  logic signed [25:0] range_product;
  logic [15:0]        near_lerp_5;

  always_ff @(posedge clk) begin
    range_product <= range_difference * signed'({1'b0, fr_stage[4]});
    near_lerp_5 <= near_lerp_4;
  end

  // STAGE 6 RANGE LERP
  always_ff @(posedge clk) begin
    out_power <= near_lerp_5 + 16'(range_product >>> 8);
  end

  assign out_valid = valid_stage[STAGES];
  assign out_inside = inside_stage[STAGES];
  assign out_seed_tile = seed_tile_stage[STAGES];
  assign out_k = k_stage[STAGES];
  assign out_tile = tile_stage[STAGES];
  assign out_index = index_stage[STAGES];

endmodule
