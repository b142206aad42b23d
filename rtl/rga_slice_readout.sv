// Readout engine and tile state of one grid slice.
module rga_slice_readout (
  input  logic              clk,
  input  logic              rst,

  // READOUT PINS
  input  logic              read_start,
  input  logic              read_credit,
  output logic              read_valid,
  output logic [127:0]      read_data,

  // TILE EVENTS
  input  logic              window_done,        // the newest context's window is complete
  input  logic              window_closing,     // its row 31 is in, writes not finished
  input  logic [4:0]        window_done_tile,
  input  logic              tile_start,         // first cell of a tile gathered
  input  logic [4:0]        tile_start_tile,
  input  logic              tile_written,       // last word of a tile written
  input  logic [4:0]        tile_written_tile,
  input  logic              seed_clear,         // window of a seed frame aborted
  input  logic [4:0]        seed_clear_tile,

  // TILE STATE
  output logic [31:0]       tile_valid,
  output logic [31:0]       readout_pending,    // tiles the running readout has still to read
  output logic [31:0]       readout_wait,       // tiles whose readout waits for their update

  // GRID BANK ACCESS
  input  logic [3:0]        update_busy,
  output logic              readout_issue,
  output logic [1:0]        readout_bank,
  output logic [7:0]        readout_address,
  input  logic [3:0][127:0] grid_read_data);

  // INPUT REGISTERS
  logic read_start_q;
  logic read_credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_start_q <= 1'b0;
      read_credit_q <= 1'b0;
    end else begin
      read_start_q <= read_start;
      read_credit_q <= read_credit;
    end
  end

  // WORD POINTER AND CREDITS
  logic       active;
  logic [9:0] word_pointer;                     // {tile, 2 cy + h}
  logic [2:0] credits;
  logic [4:0] tile;
  logic       send;

  assign tile = word_pointer[9:5];
  assign send = active && (credits != '0) && !readout_wait[tile]
                && (!tile_valid[tile] || !update_busy[tile[1:0]]);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      word_pointer <= '0;
      credits <= 3'd1;
    end else begin
      if (read_start_q) begin
        active <= 1'b1;
        word_pointer <= '0;
      end else if (send) begin
        active <= word_pointer != 10'd1023;
        word_pointer <= word_pointer + 10'd1;
      end
      credits <= credits - 3'(send) + 3'(read_credit_q);
    end
  end

  // An invalid tile reads as 0 without a bank access
  assign readout_issue = send && tile_valid[tile];
  assign readout_bank = tile[1:0];
  assign readout_address = {tile[4:2], word_pointer[4:0]};

  // TILE STATE
  // At the READOUT every complete window not yet written holds its tile's
  // readout back. A window that completes later waits for the readout instead.
  // A seed-frame abort clears a tile only once the readout has read it.
  logic [31:0] complete_pending;
  logic [31:0] clear_pending;
  logic [31:0] done_mask;
  logic [31:0] written_mask;

  assign done_mask = (window_done || window_closing) ? (32'd1 << window_done_tile) : '0;
  assign written_mask = tile_written ? (32'd1 << tile_written_tile) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_pending <= '0;
      readout_wait <= '0;
      readout_pending <= '0;
      clear_pending <= '0;
      tile_valid <= '0;
    end else begin
      complete_pending <= (complete_pending & ~written_mask) | done_mask;

      if (read_start_q) begin
        readout_wait <= (complete_pending & ~written_mask) | done_mask;
        readout_pending <= '1;
      end else begin
        readout_wait <= readout_wait & ~written_mask;
        if (send && (word_pointer[4:0] == 5'd31)) begin
          readout_pending[tile] <= 1'b0;
        end
      end

      for (int index = 0; index < 32; index++) begin
        if (seed_clear && (seed_clear_tile == 5'(index))) begin
          clear_pending[index] <= 1'b1;
        end else if (!readout_pending[index]) begin
          clear_pending[index] <= 1'b0;
        end

        if (tile_start && (tile_start_tile == 5'(index))) begin
          tile_valid[index] <= 1'b1;
        end else if (clear_pending[index] && !readout_pending[index]) begin
          tile_valid[index] <= 1'b0;
        end
      end
    end
  end

  // READ DATA
  logic       word_sent;
  logic       word_zero;
  logic [1:0] word_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_sent <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      word_sent <= send;
      read_valid <= word_sent;
    end
  end

  always_ff @(posedge clk) begin
    word_zero <= !tile_valid[tile];
    word_bank <= tile[1:0];
    read_data <= word_zero ? '0 : grid_read_data[word_bank];
  end

endmodule
