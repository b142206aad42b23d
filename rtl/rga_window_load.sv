// Window loader that writes each range row into the window banks of its parity.
module rga_window_load (
  input  logic             clk,
  input  logic             rst,

  // BEAT PINS
  input  logic             beat_valid,
  input  logic             beat_abort,
  input  logic [511:0]     beat_data,
  output logic             window_credit,

  // WINDOW STATE
  input  logic             window_release,   // the gather has read a complete window
  output logic             window_abort,
  output logic             window_done,
  output logic             window_closing,   // row 31 is in, its writes are not finished
  output logic [1:0]       load_tag,
  output logic             load_half,

  // WINDOW BANK WRITE PORTS
  output logic [3:0]       write_enable,
  output logic [6:0]       write_address,
  output logic [3:0][63:0] write_data);

  // INPUT REGISTERS
  logic         beat_valid_q;
  logic         beat_abort_q;
  logic [511:0] beat_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      beat_abort_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid;
      beat_abort_q <= beat_abort;
    end
  end

  // The beat stays in the input register for its 4 write cycles, because the
  // next beat of this slice is at least SLICES cycles behind it.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      beat_data_q <= beat_data;
    end
  end

  // ROW COUNT
  logic [4:0] row_count;

  always_ff @(posedge clk) begin
    if (rst || window_abort) begin
      row_count <= '0;
    end else if (beat_valid_q) begin
      row_count <= row_count + 5'd1;
    end
  end

  // WRITE SEQUENCE
  // Word 0 is written in the cycle the beat sits in the input register and
  // words 1 to 3 in the three cycles after it.
  logic       write_busy;
  logic [1:0] write_step;
  logic [4:0] write_row;
  logic [1:0] step;
  logic [4:0] row;
  logic       writing;

  assign step = beat_valid_q ? 2'd0 : write_step;
  assign row = beat_valid_q ? row_count : write_row;
  assign writing = beat_valid_q || write_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_busy <= 1'b0;
      write_step <= '0;
    end else if (beat_valid_q) begin
      write_busy <= 1'b1;
      write_step <= 2'd1;
    end else if (write_busy) begin
      write_busy <= write_step != 2'd3;
      write_step <= write_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      write_row <= row_count;
    end
  end

  // BANK PORTS
  logic [127:0] chunk;

  assign chunk = beat_data_q[128*step +: 128];
  assign write_address = {load_half, row[4:1], step};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_enable[bank] = writing && (row[0] == 1'(bank / 2));
      for (int lane = 0; lane < 4; lane++) begin
        write_data[bank][16*lane +: 16] = chunk[16*(2*lane + bank%2) +: 16];
      end
    end
  end

  // WINDOW STATE
  assign window_done = write_busy && (write_step == 2'd3) && (write_row == 5'd31);

  // A READOUT can reach the slice while the last row is still being written.
  // The window counts as complete for the snapshot from its row 31 on.
  logic last_row_writing;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_row_writing <= 1'b0;
    end else if (beat_valid_q && (row_count == 5'd31)) begin
      last_row_writing <= 1'b1;
    end else if (window_done) begin
      last_row_writing <= 1'b0;
    end
  end

  assign window_closing = last_row_writing || (beat_valid_q && (row_count == 5'd31));

  // Aborts of the next groups can arrive while the last row is still being
  // written, two of them in consecutive cycles when group headers with tlast
  // follow each other. They are counted and applied one a cycle once that
  // window is done, so that each hits the window it belongs to.
  logic [1:0] aborts_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      aborts_held <= '0;
    end else begin
      aborts_held <= aborts_held + 2'(beat_abort_q) - 2'(window_abort);
    end
  end

  assign window_abort = !window_closing && (beat_abort_q || (aborts_held != '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      load_tag <= '0;
      load_half <= 1'b0;
    end else begin
      if (window_done || window_abort) begin
        load_tag <= load_tag + 2'd1;
      end
      if (window_done) begin
        load_half <= !load_half;
      end
    end
  end

  // CREDITS
  // An abort and a window release can fall in one cycle, so credits owed are
  // counted and sent one a cycle.
  logic       abort_credit;
  logic [1:0] credits_owed;
  logic       credit_send;

  assign abort_credit = window_abort && (row_count != '0);
  assign credit_send = (credits_owed != '0) || abort_credit || window_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= '0;
      window_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 2'(abort_credit) + 2'(window_release) - 2'(credit_send);
      window_credit <= credit_send;
    end
  end

endmodule
