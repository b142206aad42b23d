// Tile-seed generator that sends every slice the context words of each window group.
module rga_tile_seed #(parameter int SLICES = 6) (
  input  logic                    clk,
  input  logic                    rst,

  // GROUP REQUEST
  input  logic                    start,
  input  logic [4:0]              start_tile,
  input  logic [1:0]              start_tag,
  input  logic [SLICES-1:0][31:0] start_origin,     // {a0, r0} of each slice
  output logic                    busy,
  output logic                    full,

  // POSE
  input  logic                    pose_seed,
  input  logic [2:0]              pose_k,
  input  logic [31:0]             pose_x,
  input  logic [31:0]             pose_y,
  input  logic [15:0]             pose_cos,
  input  logic [15:0]             pose_sin,
  input  logic [15:0]             range_scale,
  input  logic [15:0]             az_scale,

  // SEED BUS
  output logic [SLICES-1:0]       seed_valid,
  output logic [31:0]             seed_data);

  localparam int STAGES = 4;

  // CONTROL PIPELINE
  // Stage 1 holds the operands, 2 the partial products, 3 the products and 4
  // the seed, and every word of a slice travels through all four, so the
  // output register finds seed_x and seed_y in stage 4 when their turn comes.
  logic              stage_valid [1:STAGES];
  logic [2:0]        stage_slice [1:STAGES];
  logic [2:0]        stage_word [1:STAGES];
  logic              stage_last [1:STAGES];
  logic              finishing;

  assign finishing = stage_valid[STAGES] && stage_last[STAGES];

  // JOBS
  // A group header that cuts the previous group short can arrive while that
  // group's contexts are still being sent, so one job waits behind the active one.
  logic                    active;
  logic [4:0]              active_tile;
  logic [1:0]              active_tag;
  logic [SLICES-1:0][31:0] active_origin;
  logic                    pending;
  logic [4:0]              pending_tile;
  logic [1:0]              pending_tag;
  logic [SLICES-1:0][31:0] pending_origin;
  logic                    load;

  assign load = (!active || finishing) && (pending || start);
  assign busy = active || pending;
  assign full = pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (load) begin
        active <= 1'b1;
      end else if (finishing) begin
        active <= 1'b0;
      end
      if (active && !finishing && start) begin
        pending <= 1'b1;
      end else if (load) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && pending) begin
      active_tile <= pending_tile;
      active_tag <= pending_tag;
      active_origin <= pending_origin;
    end else if (load) begin
      active_tile <= start_tile;
      active_tag <= start_tag;
      active_origin <= start_origin;
    end
  end

  always_ff @(posedge clk) begin
    if (start && active && !finishing) begin
      pending_tile <= start_tile;
      pending_tag <= start_tag;
      pending_origin <= start_origin;
    end
  end

  // ISSUE
  logic       issuing;
  logic [2:0] issue_slice;
  logic [2:0] issue_word;
  logic       issue_last;

  assign issue_last = issuing && (issue_slice == 3'(SLICES - 1)) && (issue_word == 3'd5);

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      issue_slice <= '0;
      issue_word <= '0;
    end else if (load) begin
      issuing <= 1'b1;
      issue_slice <= '0;
      issue_word <= '0;
    end else if (issuing) begin
      issuing <= !issue_last;
      if (issue_word == 3'd5) begin
        issue_word <= '0;
        issue_slice <= issue_slice + 3'd1;
      end else begin
        issue_word <= issue_word + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issuing;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_slice[1] <= issue_slice;
    stage_word[1] <= issue_word;
    stage_last[1] <= issue_last;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_slice[stage] <= stage_slice[stage-1];
      stage_word[stage] <= stage_word[stage-1];
      stage_last[stage] <= stage_last[stage-1];
    end
  end

  // OPERANDS
  // Word 0 is seed_x = (dx sin - dy cos) >> 15 and word 1 is
  // seed_y = (dx cos + dy sin) >> 15, so multiplier 0 always takes dx and
  // multiplier 1 always takes dy.
  logic        seed_issue;
  logic [31:0] cell_x;
  logic [31:0] cell_y;
  logic [31:0] operand_dx;
  logic [31:0] operand_dy;
  logic [15:0] factor_dx;
  logic [15:0] factor_dy;
  logic        subtract [2:3];

  assign seed_issue = issuing && (issue_word < 3'd2);
  assign cell_x = {9'd0, active_tile[3:0], 4'd0, 1'b1, 14'd0};
  assign cell_y = {9'd0, issue_slice, active_tile[4], 4'd0, 1'b1, 14'd0};

  always_ff @(posedge clk) begin
    if (seed_issue) begin
      operand_dx <= cell_x - pose_x;
      operand_dy <= cell_y - pose_y;
      factor_dx <= (issue_word == 3'd0) ? pose_sin : pose_cos;
      factor_dy <= (issue_word == 3'd0) ? pose_cos : pose_sin;
    end
  end

  // PARTIAL PRODUCTS
  // Each 32 x 16 product is split into four 16 x 8 partial products, one
  // register stage, then summed modulo 2^47, which keeps every bit that
  // survives the shift by 15 and the truncation to 32 bits.
  logic [1:0][31:0]        operand;
  logic [1:0][15:0]        factor;
  logic [1:0][23:0]        low_low;
  logic signed [1:0][24:0] low_high;
  logic signed [1:0][24:0] high_low;
  logic signed [1:0][23:0] high_high;
  logic [1:0][46:0]        product;

  assign operand[0] = operand_dx;
  assign operand[1] = operand_dy;
  assign factor[0] = factor_dx;
  assign factor[1] = factor_dy;

  always_ff @(posedge clk) begin
    subtract[2] <= stage_word[1] == 3'd0;
    for (int side = 0; side < 2; side++) begin
      low_low[side] <= operand[side][15:0] * factor[side][7:0];
      low_high[side] <= $signed({1'b0, operand[side][15:0]}) * $signed(factor[side][15:8]);
      high_low[side] <= $signed(operand[side][31:16]) * $signed({1'b0, factor[side][7:0]});
      high_high[side] <= $signed(operand[side][31:16]) * $signed(factor[side][15:8]);
    end
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    subtract[3] <= subtract[2];
    for (int side = 0; side < 2; side++) begin
      product[side] <= 47'(low_low[side])
                     + (47'($signed(low_high[side])) << 8)
                     + (47'($signed(high_low[side])) << 16)
                     + (47'($signed(high_high[side])) << 24);
    end
  end

  // SEED
  logic [46:0] seed_sum;
  logic [31:0] seed_word;

  assign seed_sum = subtract[3] ? product[0] - product[1] : product[0] + product[1];

  always_ff @(posedge clk) begin
    seed_word <= 32'(seed_sum >> 15);
  end

  // OUTPUT REGISTER
  logic [31:0] context_word;

  always_comb begin
    case (stage_word[STAGES])
      3'd2:    context_word = {pose_sin, pose_cos};
      3'd3:    context_word = {az_scale, range_scale};
      3'd4:    context_word = active_origin[stage_slice[STAGES]];
      3'd5:    context_word = {14'd0, active_tag, 3'd0, pose_seed, 1'b0, pose_k, 3'd0, active_tile};
      default: context_word = seed_word;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_valid <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        seed_valid[slice] <= stage_valid[STAGES] && (stage_slice[STAGES] == 3'(slice));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES]) begin
      seed_data <= context_word;
    end
  end

endmodule
