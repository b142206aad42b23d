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

  localparam int STAGES = 5;

  // CONTROL PIPELINE
  // Stage 1 holds the lower operand halves, 2 the operands and Booth digits,
  // 3 the compressed rows, 4 the chunk sums and 5 the seed. Every word of a
  // slice travels through all five, so the output register finds seed_x and
  // seed_y in stage 5 when their turn comes.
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
  // multiplier 1 always takes dy. The differences are taken a half at a
  // time, and the upper half takes the borrow of the lower one a stage later.
  logic                    seed_issue;
  logic [1:0][31:0]        cell_centre;
  logic [1:0][31:0]        position;
  logic [1:0][16:0]        operand_low;         // borrow and lower half
  logic [1:0][15:0]        operand_high_start;  // upper half before the borrow
  logic [1:0][15:0]        factor;

  assign seed_issue = issuing && (issue_word < 3'd2);
  assign cell_centre[0] = {9'd0, active_tile[3:0], 4'd0, 1'b1, 14'd0};
  assign cell_centre[1] = {9'd0, issue_slice, active_tile[4], 4'd0, 1'b1, 14'd0};
  assign position[0] = pose_x;
  assign position[1] = pose_y;

  always_ff @(posedge clk) begin
    if (seed_issue) begin
      for (int side = 0; side < 2; side++) begin
        operand_low[side] <= {1'b0, cell_centre[side][15:0]} - {1'b0, position[side][15:0]};
        operand_high_start[side] <= cell_centre[side][31:16] - position[side][31:16];
      end
      factor[0] <= (issue_word == 3'd0) ? pose_sin : pose_cos;
      factor[1] <= (issue_word == 3'd0) ? pose_cos : pose_sin;
    end
  end

  // BOOTH DIGITS
  // Each factor is recoded into eight radix-4 digits from -2 to 2. For
  // seed_x every digit of multiplier 1 changes sign, so the two products
  // are always added.
  logic [1:0][31:0]      operand;
  logic [1:0][16:0]      factor_bits;
  logic [1:0][7:0][2:0]  digit_bits;
  logic [1:0][7:0]       digit_one;
  logic [1:0][7:0]       digit_two;
  logic [1:0][7:0]       digit_negative;
  logic                  subtract;

  assign subtract = stage_word[1] == 3'd0;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      factor_bits[side] = {factor[side], 1'b0};
      for (int digit = 0; digit < 8; digit++) begin
        digit_bits[side][digit] = factor_bits[side][2*digit+2 -: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      operand[side] <= {operand_high_start[side] - 16'(operand_low[side][16]), operand_low[side][15:0]};
      for (int digit = 0; digit < 8; digit++) begin
        digit_one[side][digit] <= digit_bits[side][digit][1] ^ digit_bits[side][digit][0];
        digit_two[side][digit] <= (digit_bits[side][digit] == 3'b100) || (digit_bits[side][digit] == 3'b011);
        digit_negative[side][digit] <= digit_bits[side][digit][2] ^ (subtract && (side == 1));
      end
    end
  end

  // COMPRESSION
  // The 16 digit rows and the two rows of negation bits are reduced to four
  // rows by carry-save adders. No carry runs further than 6 bits in any stage,
  // because synthesis maps a wide adder that fits the cycle as a ripple chain
  // that fills it. Everything is kept modulo 2^48, which holds every bit that
  // survives the shift by 15 and the truncation to 32 bits.
  logic [47:0] multiple;
  logic [47:0] rows [18];
  logic [47:0] level1 [12];
  logic [47:0] level2 [8];
  logic [47:0] level3 [6];
  logic [47:0] level4 [4];
  logic [47:0] compressed [4];

  function automatic logic [95:0] compress(input logic [47:0] first,
                                           input logic [47:0] second,
                                           input logic [47:0] third);
    return {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  // A negative digit takes the inverted multiple and a one at its lowest
  // weight, which goes into the negation row of its side.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      rows[16+side] = '0;
      for (int digit = 0; digit < 8; digit++) begin
        multiple = ({48{digit_one[side][digit]}} & 48'($signed(operand[side])))
                 | ({48{digit_two[side][digit]}} & (48'($signed(operand[side])) << 1));
        rows[8*side+digit] = (multiple ^ {48{digit_negative[side][digit]}}) << (2 * digit);
        rows[16+side][2*digit] = digit_negative[side][digit];
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 6; group++) begin
      {level1[2*group+1], level1[2*group]} = compress(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    for (int group = 0; group < 4; group++) begin
      {level2[2*group+1], level2[2*group]} = compress(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level3[2*group+1], level3[2*group]} = compress(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int group = 0; group < 2; group++) begin
      {level4[2*group+1], level4[2*group]} = compress(level3[3*group], level3[3*group+1], level3[3*group+2]);
    end
  end

  always_ff @(posedge clk) begin
    compressed <= level4;
  end

  // CHUNK SUMS
  // The last four rows are reduced to two and added in 6-bit chunks, once
  // without and once with a carry in, so the next stage only selects.
  localparam int CHUNK = 6;
  localparam int CHUNKS = 8;

  logic [47:0]      level5 [3];
  logic [47:0]      sum_row;
  logic [47:0]      carry_row;
  logic [CHUNK:0]   chunk_sum [CHUNKS];
  logic [CHUNK:0]   chunk_sum_carry [CHUNKS];  // with a carry in

  always_comb begin
    {level5[1], level5[0]} = compress(compressed[0], compressed[1], compressed[2]);
    level5[2] = compressed[3];
    {carry_row, sum_row} = compress(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk) begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      chunk_sum[chunk] <= {1'b0, sum_row[CHUNK*chunk +: CHUNK]} + {1'b0, carry_row[CHUNK*chunk +: CHUNK]};
      chunk_sum_carry[chunk] <= {1'b0, sum_row[CHUNK*chunk +: CHUNK]} + {1'b0, carry_row[CHUNK*chunk +: CHUNK]} + 1'b1;
    end
  end

  // SEED
  logic        carry_in [CHUNKS];
  logic [47:0] seed_sum;
  logic [31:0] seed_word;

  always_comb begin
    carry_in[0] = 1'b0;
    for (int chunk = 1; chunk < CHUNKS; chunk++) begin
      carry_in[chunk] = carry_in[chunk-1] ? chunk_sum_carry[chunk-1][CHUNK] : chunk_sum[chunk-1][CHUNK];
    end
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      seed_sum[CHUNK*chunk +: CHUNK] = carry_in[chunk] ? chunk_sum_carry[chunk][CHUNK-1:0] : chunk_sum[chunk][CHUNK-1:0];
    end
  end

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
