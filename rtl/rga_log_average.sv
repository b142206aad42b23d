// Log average that updates the grid banks a word of 8 cells at a time.
module rga_log_average (
  input  logic              clk,
  input  logic              rst,

  // CELL AT BILINEAR STAGE 4
  input  logic              early_valid,
  input  logic [4:0]        early_tile,
  input  logic [7:0]        early_index,

  // INTERPOLATED CELLS
  input  logic              cell_valid,
  input  logic [15:0]       cell_power,
  input  logic              cell_inside,
  input  logic              cell_seed_tile,
  input  logic [2:0]        cell_k,
  input  logic [4:0]        cell_tile,
  input  logic [7:0]        cell_index,

  // READOUT ACCESS
  output logic [3:0]        update_busy,      // banks the update uses in this cycle
  input  logic              readout_issue,
  input  logic [1:0]        readout_bank,
  input  logic [7:0]        readout_address,
  output logic              tile_written,     // last word of a tile written in this cycle
  output logic [4:0]        tile_written_tile,

  // GRID BANK PORTS
  output logic [3:0]        grid_enable,
  output logic [3:0]        grid_write_enable,
  output logic [3:0][7:0]   grid_address,
  output logic [127:0]      grid_write_data,
  input  logic [3:0][127:0] grid_read_data);

  // WORD READ
  // The word of 8 cells is read when its first cell is at bilinear stage 4, so
  // it sits in the word buffer when that cell leaves the interpolator.
  logic       update_read;
  logic [1:0] update_read_bank;
  logic [7:0] update_read_address;

  assign update_read = early_valid && (early_index[2:0] == 3'd0);
  assign update_read_bank = early_tile[1:0];
  assign update_read_address = {early_tile[4:2], early_index[7:4], early_index[3]};

  logic       word_arriving;
  logic [1:0] word_arriving_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_arriving <= 1'b0;
    end else begin
      word_arriving <= update_read;
    end
  end

  always_ff @(posedge clk) begin
    word_arriving_bank <= update_read_bank;
  end

  // OLD WORD BUFFER
  // Each cell takes lane 0 and shifts the word down by one lane.
  logic [127:0] old_word;

  always_ff @(posedge clk) begin
    if (word_arriving) begin
      old_word <= grid_read_data[word_arriving_bank];
    end else if (cell_valid) begin
      old_word <= {16'd0, old_word[127:16]};
    end
  end

  // STAGE 1 DIFFERENCE
  logic               average_valid;
  logic signed [16:0] average_difference;
  logic [15:0]        average_old;
  logic [15:0]        average_power;
  logic               average_inside;
  logic               average_seed_tile;
  logic [2:0]         average_k;
  logic [4:0]         average_tile;
  logic [7:0]         average_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      average_valid <= 1'b0;
    end else begin
      average_valid <= cell_valid;
    end
  end

  always_ff @(posedge clk) begin
    average_difference <= signed'({1'b0, cell_power}) - signed'({1'b0, old_word[15:0]});
    average_old <= old_word[15:0];
    average_power <= cell_power;
    average_inside <= cell_inside;
    average_seed_tile <= cell_seed_tile;
    average_k <= cell_k;
    average_tile <= cell_tile;
    average_index <= cell_index;
  end

  // STAGE 2 NEW VALUE
  // The average lies between G and P, so 16 bits hold the sum.
  logic [15:0] averaged;
  logic [15:0] new_value;

  assign averaged = average_old + 16'(average_difference >>> average_k);

  always_comb begin
    if (average_seed_tile) begin
      new_value = average_inside ? average_power : 16'd0;
    end else begin
      new_value = average_inside ? averaged : average_old;
    end
  end

  // NEW WORD BUFFER
  logic [127:0] new_word;

  always_ff @(posedge clk) begin
    if (average_valid) begin
      new_word <= {new_value, new_word[127:16]};
    end
  end

  // WORD WRITE
  // The word is written in the cycle after its eighth cell enters the buffer.
  logic       write_pending;
  logic [1:0] write_bank;
  logic [7:0] write_address;
  logic       write_last;
  logic [4:0] write_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= average_valid && (average_index[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= average_tile[1:0];
    write_address <= {average_tile[4:2], average_index[7:4], average_index[3]};
    write_last <= average_index == 8'd255;
    write_tile <= average_tile;
  end

  assign tile_written = write_pending && write_last;
  assign tile_written_tile = write_tile;
  assign grid_write_data = new_word;

  // BANK PORTS
  // Update writes and reads win, and the readout takes the free cycles.
  logic [3:0] update_write_bank;
  logic [3:0] update_read_bank_select;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      update_write_bank[bank] = write_pending && (write_bank == 2'(bank));
      update_read_bank_select[bank] = update_read && (update_read_bank == 2'(bank));
      update_busy[bank] = update_write_bank[bank] || update_read_bank_select[bank];
      grid_enable[bank] = update_busy[bank] || (readout_issue && (readout_bank == 2'(bank)));
      grid_write_enable[bank] = update_write_bank[bank];
      if (update_write_bank[bank]) begin
        grid_address[bank] = write_address;
      end else if (update_read_bank_select[bank]) begin
        grid_address[bank] = update_read_address;
      end else begin
        grid_address[bank] = readout_address;
      end
    end
  end

endmodule
