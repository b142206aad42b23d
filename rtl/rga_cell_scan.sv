// Cell scanner that keeps the tile contexts and steps through each tile's cells.
module rga_cell_scan (
  input  logic        clk,
  input  logic        gated_clk,        // stops with the gather
  input  logic        rst,
  input  logic        advance,          // gated_clk ticks in this cycle

  // CONTEXT PINS
  input  logic        seed_valid,
  input  logic [31:0] seed_data,

  // WINDOW STATE
  input  logic [1:0]  load_tag,
  input  logic        window_abort,
  input  logic        window_done,
  output logic [4:0]  loading_tile,     // tile of the newest context
  output logic        seed_clear,       // a window of a seed frame was aborted
  output logic [4:0]  seed_clear_tile,

  // CELLS TO THE POLAR UNIT
  output logic        cell_valid,
  output logic [31:0] cell_x,
  output logic [31:0] cell_y,
  output logic [15:0] cell_range_scale,
  output logic [15:0] cell_az_scale,
  output logic [15:0] cell_r0,
  output logic [15:0] cell_a0,
  output logic [1:0]  cell_tag,
  output logic        cell_seed,
  output logic [2:0]  cell_k,
  output logic [4:0]  cell_tile,
  output logic [7:0]  cell_index);      // {cy, cx}

  // INPUT REGISTERS
  logic        seed_valid_q;
  logic [31:0] seed_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_valid_q <= 1'b0;
    end else begin
      seed_valid_q <= seed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_valid) begin
      seed_data_q <= seed_data;
    end
  end

  // CONTEXT SLOTS
  // Three slots in arrival order: up to two for complete windows and one for
  // the window being loaded.
  logic [31:0] context_seed_x [3];
  logic [31:0] context_seed_y [3];
  logic [15:0] context_cos [3];
  logic [15:0] context_sin [3];
  logic [15:0] context_range_scale [3];
  logic [15:0] context_az_scale [3];
  logic [15:0] context_r0 [3];
  logic [15:0] context_a0 [3];
  logic [4:0]  context_tile [3];
  logic [2:0]  context_k [3];
  logic        context_seed [3];
  logic [1:0]  context_tag [3];

  logic [1:0]  head_slot;
  logic [1:0]  slot_count;
  logic [1:0]  write_slot;
  logic [1:0]  tail_slot;
  logic [2:0]  word_index;

  logic [2:0] slot_sum;

  always_comb begin
    slot_sum = {1'b0, head_slot} + {1'b0, slot_count};
    write_slot = (slot_sum >= 3'd3) ? 2'(slot_sum - 3'd3) : slot_sum[1:0];
    tail_slot = (write_slot == 2'd0) ? 2'd2 : write_slot - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= '0;
    end else if (seed_valid_q) begin
      word_index <= (word_index == 3'd5) ? 3'd0 : word_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_valid_q) begin
      case (word_index)
        3'd0: context_seed_x[write_slot] <= seed_data_q;
        3'd1: context_seed_y[write_slot] <= seed_data_q;
        3'd2: begin
          context_cos[write_slot] <= seed_data_q[15:0];
          context_sin[write_slot] <= seed_data_q[31:16];
        end
        3'd3: begin
          context_range_scale[write_slot] <= seed_data_q[15:0];
          context_az_scale[write_slot] <= seed_data_q[31:16];
        end
        3'd4: begin
          context_r0[write_slot] <= seed_data_q[15:0];
          context_a0[write_slot] <= seed_data_q[31:16];
        end
        default: begin
          context_tile[write_slot] <= seed_data_q[4:0];
          context_k[write_slot] <= seed_data_q[10:8];
          context_seed[write_slot] <= seed_data_q[12];
          context_tag[write_slot] <= seed_data_q[17:16];
        end
      endcase
    end
  end

  // COMMIT AND DISCARD
  // A context whose tag is not the window being loaded belongs to an aborted
  // window. The tag is compared with its value after this cycle's abort.
  logic [1:0] load_tag_next;
  logic       last_word;
  logic       commit;
  logic       stale;
  logic       remove;
  logic       pop;

  assign load_tag_next = load_tag + 2'(window_abort || window_done);
  assign last_word = seed_valid_q && (word_index == 3'd5);
  assign commit = last_word && (seed_data_q[17:16] == load_tag_next);
  assign stale = last_word && !commit;

  // An abort drops the newest context when it belongs to the aborted window,
  // unless the scanner finishes that context in the same cycle. A flag marks
  // that context, because a complete window four groups older has the same tag.
  logic loading_context;

  assign remove = window_abort && loading_context && !(pop && (slot_count == 2'd1));

  assign loading_tile = context_tile[tail_slot];
  assign seed_clear = (remove && context_seed[tail_slot]) || (stale && seed_data_q[12]);
  assign seed_clear_tile = remove ? context_tile[tail_slot] : seed_data_q[4:0];

  // SCAN CONTROL
  logic       head_ready;
  logic [7:0] scan_index;

  assign head_ready = slot_count != '0;
  assign pop = advance && head_ready && (scan_index == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= '0;
      loading_context <= 1'b0;
      head_slot <= '0;
      scan_index <= '0;
    end else begin
      slot_count <= slot_count + 2'(commit) - 2'(pop) - 2'(remove);
      if (commit) begin
        loading_context <= 1'b1;
      end else if (window_abort || window_done || (pop && (slot_count == 2'd1))) begin
        loading_context <= 1'b0;
      end
      if (pop) begin
        head_slot <= (head_slot == 2'd2) ? 2'd0 : head_slot + 2'd1;
      end
      if (remove && (slot_count == 2'd1)) begin
        scan_index <= '0;
      end else if (advance && head_ready) begin
        scan_index <= scan_index + 8'd1;
      end
    end
  end

  // CELL POSITION
  logic [31:0] row_x;
  logic [31:0] row_y;
  logic [31:0] step_cos;
  logic [31:0] step_sin;

  assign step_cos = 32'(signed'(context_cos[head_slot]));
  assign step_sin = 32'(signed'(context_sin[head_slot]));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= head_ready;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (scan_index == 8'd0) begin
      row_x <= context_seed_x[head_slot];
      row_y <= context_seed_y[head_slot];
      cell_x <= context_seed_x[head_slot];
      cell_y <= context_seed_y[head_slot];
    end else if (scan_index[3:0] == 4'd0) begin
      row_x <= row_x - step_cos;
      row_y <= row_y + step_sin;
      cell_x <= row_x - step_cos;
      cell_y <= row_y + step_sin;
    end else begin
      cell_x <= cell_x + step_sin;
      cell_y <= cell_y + step_cos;
    end
    cell_range_scale <= context_range_scale[head_slot];
    cell_az_scale <= context_az_scale[head_slot];
    cell_r0 <= context_r0[head_slot];
    cell_a0 <= context_a0[head_slot];
    cell_tag <= context_tag[head_slot];
    cell_seed <= context_seed[head_slot];
    cell_k <= context_k[head_slot];
    cell_tile <= context_tile[head_slot];
    cell_index <= scan_index;
  end

endmodule
