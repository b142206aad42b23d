// Ingress parser with its input register, window credits and ready register.
module rga_ingress #(parameter int SLICES = 6) (
  input  logic              clk,
  input  logic              rst,
  input  logic              port_close,        // clears the ready register a cycle before rst

  // INGRESS STREAM
  input  logic [511:0]      s_axis_tdata,
  input  logic              s_axis_tuser,
  input  logic              s_axis_tvalid,
  input  logic              s_axis_tlast,
  output logic              s_axis_tready,
  output logic [511:0]      ingress_data,

  // DEAL REQUESTS
  output logic [SLICES-1:0] deal_valid,
  output logic [SLICES-1:0] deal_abort,
  output logic              deal_read_start,

  // WINDOW CREDITS
  input  logic [SLICES-1:0] window_credit,     // registered at the top

  // READOUT
  input  logic              readout_busy,
  input  logic              readout_start,     // deal stage of the last read_start

  // TILE SEEDS
  output logic              seed_start,
  output logic [1:0]        seed_tag,
  input  logic              seed_busy,
  input  logic              seed_full,

  // CONFIGURATION
  output logic              pose_write,
  output logic              error_type,
  output logic              error_tlast,
  output logic              error_header,
  output logic              error_order);

  localparam logic [3:0] TYPE_POSE = 4'd1;
  localparam logic [3:0] TYPE_GROUP = 4'd2;
  localparam logic [3:0] TYPE_READOUT = 4'd3;
  localparam logic [2:0] LAST_SLICE = 3'(SLICES - 1);

  typedef enum logic [1:0] {
    WAIT_HEADER,
    IN_GROUP,
    DISCARD
  } parser_state_t;

  // INGRESS REGISTER
  logic ingress_valid;
  logic ingress_user;
  logic ingress_last;
  logic port_accept;
  logic hold;

  assign port_accept = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ingress_valid <= 1'b0;
    end else if (port_accept) begin
      ingress_valid <= 1'b1;
    end else if (!hold) begin
      ingress_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_accept) begin
      ingress_data <= s_axis_tdata;
      ingress_user <= s_axis_tuser;
      ingress_last <= s_axis_tlast;
    end
  end

  // PARSER STATE
  parser_state_t     state;
  logic [4:0]        row;                // next payload beat, row and slice
  logic [2:0]        slice;
  logic [4:0]        tile_due;
  logic              tile_due_valid;
  logic [1:0]        tag;
  logic              readout_waiting;
  logic [SLICES-1:0] abort_pending;

  // DECODE
  logic [3:0] header_type;
  logic [4:0] header_tile;
  logic       take_beat;
  logic       header;
  logic       payload;
  logic       stray;
  logic       header_cut;
  logic       group_hold;
  logic       pose_hold;
  logic       last_payload;
  logic       tile_match;
  logic       accept_group;
  logic       accept_pose;
  logic       readout_request;
  logic       readout_running;

  assign header_type = ingress_data[3:0];
  assign header_tile = ingress_data[12:8];
  assign tile_match = tile_due_valid && (header_tile == tile_due);
  assign readout_running = readout_busy || readout_start;

  // The parser holds the beat in the ingress register while a READOUT waits
  // to start, while a deferred abort goes out, while a group header finds
  // the seed generator's queue full, and while a POSE finds it busy. The ready register is low
  // in each of these cycles, so no beat is accepted behind a held one.
  assign group_hold = ingress_valid && ingress_user && (header_type == TYPE_GROUP) && seed_full;

  // A POSE waits until the seed generator has sent every context it owes,
  // since the generator reads the pose registers word by word. The ready
  // lookahead lets a POSE in right behind a group cut by tlast.
  assign pose_hold = ingress_valid && ingress_user && (header_type == TYPE_POSE) && seed_busy;
  assign hold = readout_waiting || (abort_pending != '0) || group_hold || pose_hold;
  assign take_beat = ingress_valid && !hold;

  assign header = take_beat && ingress_user;
  assign payload = take_beat && !ingress_user && (state == IN_GROUP);
  assign stray = take_beat && !ingress_user && (state == WAIT_HEADER);
  assign header_cut = header && (state == IN_GROUP);
  assign last_payload = (row == 5'd31) && (slice == LAST_SLICE);

  assign accept_group = header && (header_type == TYPE_GROUP) && tile_match;
  assign accept_pose = header && (header_type == TYPE_POSE) && ingress_last;
  assign readout_request = header && (header_type == TYPE_READOUT) && ingress_last;

  // ERRORS
  logic pose_or_readout;

  assign pose_or_readout = (header_type == TYPE_POSE) || (header_type == TYPE_READOUT);
  assign error_type = stray || (header && !pose_or_readout && (header_type != TYPE_GROUP));
  assign error_tlast = (payload && (ingress_last != last_payload))
                    || (header && pose_or_readout && !ingress_last)
                    || (accept_group && ingress_last);
  assign error_header = header_cut;
  assign error_order = header && (header_type == TYPE_GROUP) && !tile_match;

  // NEXT STATE
  parser_state_t state_next;
  logic [4:0]    row_next;
  logic [2:0]    slice_next;

  always_comb begin
    state_next = state;
    row_next = row;
    slice_next = slice;

    if (payload) begin
      if (slice == LAST_SLICE) begin
        slice_next = '0;
        row_next = row + 5'd1;
      end else begin
        slice_next = slice + 3'd1;
      end
      if (last_payload) begin
        state_next = ingress_last ? WAIT_HEADER : DISCARD;
      end else if (ingress_last) begin
        state_next = DISCARD;
      end
    end else if (header) begin
      state_next = DISCARD;
      if (accept_pose || readout_request) begin
        state_next = WAIT_HEADER;
      end
      if (accept_group) begin
        row_next = '0;
        slice_next = '0;
        if (!ingress_last) begin
          state_next = IN_GROUP;
        end
      end
    end else if (stray) begin
      state_next = DISCARD;
    end
  end

  // ABORTS
  // A slice is complete once it has its row 31. A group cut by an early
  // tlast sends its aborts a cycle after its last beat, so that no slice sees
  // a beat and an abort together. A group header with tlast that itself cuts
  // a group short sends the second abort a cycle after the first.
  logic [SLICES-1:0] incomplete_before;
  logic [SLICES-1:0] incomplete_after;
  logic [SLICES-1:0] abort_now;
  logic [SLICES-1:0] abort_later;

  always_comb begin
    for (int index = 0; index < SLICES; index++) begin
      incomplete_before[index] = !((row == 5'd31) && (slice > 3'(index)));
      incomplete_after[index] = !((row == 5'd31) && (slice >= 3'(index)));
    end
  end

  always_comb begin
    abort_now = abort_pending;
    abort_later = '0;

    if (header_cut) begin
      abort_now = incomplete_before;
    end

    if (accept_group && ingress_last) begin
      if (header_cut) begin
        abort_later = '1;
      end else begin
        abort_now = '1;
      end
    end

    if (payload && ingress_last && !last_payload) begin
      abort_later = incomplete_after;
    end
  end

  // READOUT REQUESTS
  // A READOUT that follows a cut group waits until the seed generator has sent
  // that group's contexts, and one that cuts a group itself goes out a cycle
  // after the abort. A slice takes a tile clear that it sees after read_start
  // as coming from a group behind the READOUT.
  logic readout_blocked;
  logic readout_waiting_next;
  logic read_start_now;

  assign readout_blocked = readout_running || seed_busy || header_cut;
  assign read_start_now = !readout_blocked && (readout_waiting || readout_request);
  assign readout_waiting_next = readout_blocked && (readout_waiting || readout_request);

  // DEAL REQUESTS
  always_comb begin
    for (int index = 0; index < SLICES; index++) begin
      deal_valid[index] = payload && (slice == 3'(index));
    end
  end

  assign deal_abort = abort_now;
  assign deal_read_start = read_start_now;

  // TILE SEEDS AND POSE
  assign seed_start = accept_group;
  assign seed_tag = tag;
  assign pose_write = accept_pose;

  // PARSER REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DISCARD;
      row <= '0;
      slice <= '0;
      tile_due <= '0;
      tile_due_valid <= 1'b0;
      tag <= '0;
      readout_waiting <= 1'b0;
      abort_pending <= '0;
    end else begin
      state <= state_next;
      row <= row_next;
      slice <= slice_next;
      readout_waiting <= readout_waiting_next;
      abort_pending <= abort_later;
      if (accept_pose) begin
        tile_due <= '0;
        tile_due_valid <= 1'b1;
      end else if (accept_group) begin
        tile_due <= header_tile + 5'd1;
        tile_due_valid <= header_tile != 5'd31;
      end
      if (accept_group) begin
        tag <= tag + 2'd1;
      end
    end
  end

  // WINDOW CREDITS
  // Each slice starts with two window halves. A credit is taken with row 0
  // and comes back with the slice's window_credit.
  logic [SLICES-1:0][1:0] credit;
  logic [SLICES-1:0]      credit_take;
  logic [SLICES-1:0]      credit_free;

  always_comb begin
    for (int index = 0; index < SLICES; index++) begin
      credit_take[index] = deal_valid[index] && (row == 5'd0);
      credit_free[index] = window_credit[index]
                        || (credit[index] == 2'd2)
                        || ((credit[index] == 2'd1) && !credit_take[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < SLICES; index++) begin
        credit[index] <= 2'd2;
      end
    end else begin
      for (int index = 0; index < SLICES; index++) begin
        credit[index] <= credit[index] + 2'(window_credit[index]) - 2'(credit_take[index]);
      end
    end
  end

  // READY REGISTER
  // The ready register decides the beat that follows the one on the port.
  // That beat comes after the ingress beat and, if the port beat is taken
  // now, after the port beat as well. Row 0 of a slice needs a credit, and
  // a header needs an idle seed generator. A port beat that looks like a
  // group header is taken to start a group, which only costs a cycle when
  // it turns out not to.
  logic header_ready;
  logic next_in_group;
  logic next_ready;
  logic following_in_group;
  logic following_first_row;
  logic [2:0] following_slice;
  logic following_ready;
  logic seed_full_next;
  logic ready_next;

  assign header_ready = !seed_busy && !seed_start;

  assign next_in_group = state_next == IN_GROUP;
  assign next_ready = next_in_group ? ((row_next != 5'd0) || credit_free[slice_next]) : header_ready;

  assign following_in_group = next_in_group && !((row_next == 5'd31) && (slice_next == LAST_SLICE));
  assign following_first_row = (row_next == 5'd0) && (slice_next != LAST_SLICE);
  assign following_slice = (slice_next == LAST_SLICE) ? 3'd0 : slice_next + 3'd1;

  // A header that cuts a group short can bring a slice's next row 0 two
  // cycles after its row 31, while the slice's window loader writes that row
  // for four. The port therefore takes no beat in the two cycles after such a
  // header is taken.
  always_comb begin
    if (s_axis_tuser && next_in_group) begin
      following_ready = 1'b0;
    end else if (s_axis_tuser && (s_axis_tdata[3:0] == TYPE_GROUP)) begin
      following_ready = credit_free[0];
    end else if (s_axis_tuser || !following_in_group) begin
      following_ready = header_ready;
    end else begin
      following_ready = !following_first_row || credit_free[following_slice];
    end
  end

  assign seed_full_next = seed_full || (seed_start && seed_busy);

  assign ready_next = !hold
                   && !header_cut
                   && !readout_waiting_next
                   && (abort_later == '0)
                   && !seed_full_next
                   && (port_accept ? following_ready : next_ready);

  always_ff @(posedge clk) begin
    if (port_close || rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

endmodule
