// Readout arbiter from the slice return slots to the readout stream.
module rga_readout #(
  parameter int SLICES = 8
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
  localparam int DEPTH = 8;

  // Each slice holds one credit, so slots and FIFO never hold more than SLICES words
  if (SLICES < 2 || SLICES > DEPTH) begin : g_slices_check
    $error("rga_readout needs 2 to %0d slices", DEPTH);
  end

  logic [SLICES-1:0]         slot_full;
  logic [SLICES-1:0][127:0]  slot_word;
  logic [TURN_WIDTH-1:0]     take_turn;
  logic [BEAT_WIDTH-1:0]     take_count;
  logic                      take;
  logic                      take_last;

  logic [DEPTH-1:0][127:0]   fifo_word;
  logic [DEPTH-1:0]          fifo_last;
  logic [2:0]                fifo_write_pointer;
  logic [2:0]                fifo_read_pointer;
  logic [3:0]                fifo_count;
  logic [TURN_WIDTH-1:0]     drain_turn;
  logic                      drain;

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

  // SLOT REGISTERS
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (slot_valid[s])
        slot_word[s] <= slot_data[s];
    end
  end

  // A slice sends its next word only after the credit for the last one, so a slot
  // is never written and taken in the same cycle.
  always_ff @(posedge clk) begin
    if (rst)
      slot_full <= '0;
    else
      for (int s = 0; s < SLICES; s++) begin
        if (slot_valid[s])
          slot_full[s] <= 1'b1;
        else if (take && take_turn == TURN_WIDTH'(s))
          slot_full[s] <= 1'b0;
      end
  end

  // READOUT ORDER
  assign take = slot_full[take_turn];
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

  // RETURN FIFO
  always_ff @(posedge clk) begin
    if (take) begin
      fifo_word[fifo_write_pointer] <= slot_word[take_turn];
      fifo_last[fifo_write_pointer] <= take_last;
    end
  end

  assign drain = (fifo_count != 4'd0) && (!out_valid || out_move);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end
    else begin
      fifo_write_pointer <= fifo_write_pointer + 3'(take);
      fifo_read_pointer <= fifo_read_pointer + 3'(drain);
      fifo_count <= fifo_count + 4'(take) - 4'(drain);
    end
  end

  // READ CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_turn <= '0;
      read_credit <= '0;
    end
    else begin
      if (drain)
        drain_turn <= (drain_turn == TURN_WIDTH'(SLICES - 1)) ? '0 : drain_turn + 1'b1;
      read_credit <= drain ? SLICES'(1) << drain_turn : '0;
    end
  end

  // OUTPUT REGISTER
  // The output register hands on its beat by the skid buffer's registered count
  // alone, so m_axis_tready reaches no logic beyond the skid control.
  assign out_move = out_valid && (skid_count != 2'd2);

  always_ff @(posedge clk) begin
    if (drain) begin
      out_word <= fifo_word[fifo_read_pointer];
      out_last <= fifo_last[fifo_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (drain)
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
