// Readout arbiter from the slice return slots to the readout stream.
module rga_readout #(
  parameter int SLICES = 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     port_close,
  input  logic                     start,
  output logic                     busy,
  input  logic [SLICES-1:0]        slot_valid,
  input  logic [SLICES-1:0][127:0] slot_data,
  output logic [SLICES-1:0]        read_credit,
  output logic [127:0]             m_axis_tdata,
  output logic                     m_axis_tvalid,
  output logic                     m_axis_tlast,
  input  logic                     m_axis_tready
);

  localparam int BEATS = 1024 * SLICES;
  localparam int BEAT_WIDTH = $clog2(BEATS);
  localparam int TURN_WIDTH = $clog2(SLICES);

  // A slice's word comes back 6 cycles after the credit that frees it is
  // taken, which is more than one turn of fewer than 8 slices. Those slices
  // get a second credit, and each return queue holds one word a credit.
  localparam int CREDITS = (SLICES < 8) ? 2 : 1;

  if (SLICES < 6 || SLICES > 8) begin : g_slices_check
    $error("rga_readout needs 6 to 8 slices");
  end

  logic [SLICES-1:0][CREDITS-1:0][127:0] queue_word;
  logic [SLICES-1:0][1:0]                queue_count;
  logic [SLICES-1:0]                     queue_write_pointer;
  logic [SLICES-1:0]                     queue_read_pointer;
  logic [TURN_WIDTH-1:0]                 take_turn;
  logic [BEAT_WIDTH-1:0]                 take_count;
  logic                                  take;
  logic                                  take_last;
  logic [1:0]                            grant_delay;

  logic [127:0]              out_word;
  logic                      out_last;
  logic                      out_valid;
  logic                      out_move;

  logic [1:0][127:0]         skid_word;
  logic [1:0]                skid_last;
  logic                      skid_write_pointer;
  logic                      skid_read_pointer;
  logic [1:0]                skid_count;
  logic [1:0]                skid_count_next;
  logic                      skid_pop;

  // RETURN QUEUES
  // A slice sends a word only against a credit, so its queue never holds
  // more than CREDITS words.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (slot_valid[s])
        queue_word[s][queue_write_pointer[s]] <= slot_data[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
    end
    else
      for (int s = 0; s < SLICES; s++) begin
        if (CREDITS > 1) begin
          queue_write_pointer[s] <= queue_write_pointer[s] ^ slot_valid[s];
          queue_read_pointer[s] <= queue_read_pointer[s] ^ (take && take_turn == TURN_WIDTH'(s));
        end
        queue_count[s] <= queue_count[s] + 2'(slot_valid[s]) - 2'(take && take_turn == TURN_WIDTH'(s));
      end
  end

  // READOUT ORDER
  assign take = (queue_count[take_turn] != 2'd0) && (!out_valid || out_move);
  assign take_last = take_count == BEAT_WIDTH'(BEATS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      take_turn <= '0;
      take_count <= '0;
    end
    else if (take) begin
      take_turn <= (take_turn == TURN_WIDTH'(SLICES - 1)) ? '0 : take_turn + 1'b1;
      take_count <= take_last ? '0 : take_count + 1'b1;
    end
  end

  // READ CREDITS
  // The slices leave reset a cycle after this arbiter and start with one
  // credit each. The second credit goes out as one pulse in the third cycle
  // after rst, which leaves a cycle to spare.
  always_ff @(posedge clk) begin
    if (rst)
      grant_delay <= 2'b11;
    else
      grant_delay <= grant_delay >> 1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_credit <= '0;
    else if (CREDITS > 1 && grant_delay == 2'b01)
      read_credit <= '1;
    else
      read_credit <= take ? SLICES'(1) << take_turn : '0;
  end

  // OUTPUT REGISTER
  // The output register hands on its beat by the skid buffer's registered count
  // alone, so m_axis_tready reaches no logic beyond the skid control.
  assign out_move = out_valid && (skid_count != 2'd2);

  always_ff @(posedge clk) begin
    if (take) begin
      out_word <= queue_word[take_turn][queue_read_pointer[take_turn]];
      out_last <= take_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (take)
      out_valid <= 1'b1;
    else if (out_move)
      out_valid <= 1'b0;
  end

  // SKID BUFFER
  // Taking a beat while one entry is full covers the cycle in which m_axis_tready
  // falls, so the stream runs at one beat a cycle and loses none.
  always_ff @(posedge clk) begin
    if (out_move)
      skid_word[skid_write_pointer] <= out_word;
  end

  assign skid_pop = m_axis_tvalid && m_axis_tready;
  assign skid_count_next = skid_count + 2'(out_move) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_last <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= '0;
    end
    else begin
      if (out_move)
        skid_last[skid_write_pointer] <= out_last;
      skid_write_pointer <= skid_write_pointer ^ out_move;
      skid_read_pointer <= skid_read_pointer ^ skid_pop;
      skid_count <= skid_count_next;
    end
  end

  // STREAM PORT
  // port_close lowers m_axis_tvalid a cycle ahead of the datapath reset.
  always_ff @(posedge clk) begin
    if (rst)
      m_axis_tvalid <= 1'b0;
    else
      m_axis_tvalid <= !port_close && (skid_count_next != 2'd0);
  end

  assign m_axis_tdata = skid_word[skid_read_pointer];
  assign m_axis_tlast = skid_last[skid_read_pointer];

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (skid_pop && m_axis_tlast)
      busy <= 1'b0;
  end

endmodule
