// Gather that reads a cell's four window neighbours in one cycle from the four window banks.
module rga_gather (
  input  logic             clk,
  input  logic             rst,

  // CELLS FROM THE POLAR UNIT
  input  logic             cell_valid,
  input  logic             cell_inside,
  input  logic [4:0]       cell_ri,
  input  logic [7:0]       cell_fr,
  input  logic [4:0]       cell_ai,
  input  logic [7:0]       cell_fa,
  input  logic [1:0]       cell_tag,
  input  logic             cell_seed,
  input  logic [2:0]       cell_k,
  input  logic [4:0]       cell_tile,
  input  logic [7:0]       cell_index,
  output logic             advance,          // the polar unit may move on

  // WINDOW STATE
  input  logic [1:0]       load_tag,
  input  logic             load_half,
  input  logic             window_done,
  output logic             window_release,

  // GRID STATE
  input  logic [31:0]      tile_valid,
  input  logic [31:0]      readout_pending,  // tiles the running readout has still to read
  input  logic [31:0]      readout_wait,     // tiles whose readout waits for their update
  input  logic             tile_written,
  input  logic [1:0]       tile_written_bank,
  output logic             tile_start,

  // WINDOW BANK READ PORTS
  output logic [3:0]       read_enable,
  output logic [3:0][6:0]  read_address,
  input  logic [3:0][63:0] read_data,

  // GATHERED CELLS
  output logic             gather_valid,
  output logic             gather_inside,
  output logic [15:0]      gather_s00,
  output logic [15:0]      gather_s01,
  output logic [15:0]      gather_s10,
  output logic [15:0]      gather_s11,
  output logic [7:0]       gather_fr,
  output logic [7:0]       gather_fa,
  output logic             gather_seed_tile,
  output logic [2:0]       gather_k,
  output logic [4:0]       gather_tile,
  output logic [7:0]       gather_index);

  // COMPLETE WINDOWS
  // Two entries, one a window half, oldest first.
  logic [1:0] queue_count;
  logic [1:0] queue_tag [2];
  logic       queue_half [2];
  logic       pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(window_done) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_tag[0] <= queue_tag[1];
      queue_half[0] <= queue_half[1];
    end
    if (window_done) begin
      if ((queue_count == 2'd0) || ((queue_count == 2'd1) && pop)) begin
        queue_tag[0] <= load_tag;
        queue_half[0] <= load_half;
      end else begin
        queue_tag[1] <= load_tag;
        queue_half[1] <= load_half;
      end
    end
  end

  // BANKS IN UPDATE
  // A tile may start only once the previous tile in its grid bank has written
  // its last word, so update reads and writes never meet on one bank.
  logic [3:0] bank_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (tile_start && (cell_tile[1:0] == 2'(bank))) begin
          bank_busy[bank] <= 1'b1;
        end else if (tile_written && (tile_written_bank == 2'(bank))) begin
          bank_busy[bank] <= 1'b0;
        end
      end
    end
  end

  // STAGE 1 ACCEPT AND ADDRESSES
  // A cell of the head window is gathered. A cell of the window still loading
  // waits. Any other cell belongs to an aborted window and is dropped.
  logic match_head;
  logic loading;
  logic first_cell;
  logic start_allowed;
  logic accept;
  logic drop;

  assign match_head = (queue_count != '0) && (cell_tag == queue_tag[0]);
  assign loading = cell_tag == load_tag;
  assign first_cell = cell_index == 8'd0;
  assign start_allowed = (!readout_pending[cell_tile] || readout_wait[cell_tile]) && !bank_busy[cell_tile[1:0]];
  assign accept = cell_valid && match_head && (!first_cell || start_allowed);
  assign drop = cell_valid && !match_head && !loading;
  assign advance = !cell_valid || accept || drop;

  assign pop = accept && (cell_index == 8'd255);
  assign window_release = pop;
  assign tile_start = accept && first_cell;

  // Rows ri and ri + 1 and azimuths ai and ai + 1, split by parity
  logic [3:0] row_even;
  logic [3:0] row_odd;
  logic [3:0] azimuth_even;
  logic [3:0] azimuth_odd;

  assign row_even = 4'((cell_ri + 5'd1) >> 1);
  assign row_odd = cell_ri[4:1];
  assign azimuth_even = 4'((cell_ai + 5'd1) >> 1);
  assign azimuth_odd = cell_ai[4:1];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_enable[bank] = accept && cell_inside;
    end
    read_address[0] = {queue_half[0], row_even, azimuth_even[3:2]};
    read_address[1] = {queue_half[0], row_even, azimuth_odd[3:2]};
    read_address[2] = {queue_half[0], row_odd, azimuth_even[3:2]};
    read_address[3] = {queue_half[0], row_odd, azimuth_odd[3:2]};
  end

  // Seed tile, decided at the tile's first cell
  logic seed_tile;
  logic seed_tile_held;

  assign seed_tile = first_cell ? (cell_seed || !tile_valid[cell_tile]) : seed_tile_held;

  always_ff @(posedge clk) begin
    if (tile_start) begin
      seed_tile_held <= seed_tile;
    end
  end

  logic       stage1_valid;
  logic       stage1_inside;
  logic       stage1_row_odd;
  logic       stage1_azimuth_odd;
  logic [1:0] stage1_lane_even;
  logic [1:0] stage1_lane_odd;
  logic [7:0] stage1_fr;
  logic [7:0] stage1_fa;
  logic       stage1_seed_tile;
  logic [2:0] stage1_k;
  logic [4:0] stage1_tile;
  logic [7:0] stage1_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    stage1_inside <= cell_inside;
    stage1_row_odd <= cell_ri[0];
    stage1_azimuth_odd <= cell_ai[0];
    stage1_lane_even <= azimuth_even[1:0];
    stage1_lane_odd <= azimuth_odd[1:0];
    stage1_fr <= cell_fr;
    stage1_fa <= cell_fa;
    stage1_seed_tile <= seed_tile;
    stage1_k <= cell_k;
    stage1_tile <= cell_tile;
    stage1_index <= cell_index;
  end

  // STAGE 2 WORD SELECT AND NEIGHBOUR SWAP
  // Bank 2p + q holds the neighbour of range parity p and azimuth parity q.
  logic [15:0] bank_sample [4];

  always_comb begin
    bank_sample[0] = read_data[0][16*stage1_lane_even +: 16];
    bank_sample[1] = read_data[1][16*stage1_lane_odd +: 16];
    bank_sample[2] = read_data[2][16*stage1_lane_even +: 16];
    bank_sample[3] = read_data[3][16*stage1_lane_odd +: 16];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    gather_s00 <= bank_sample[{stage1_row_odd, stage1_azimuth_odd}];
    gather_s01 <= bank_sample[{stage1_row_odd, !stage1_azimuth_odd}];
    gather_s10 <= bank_sample[{!stage1_row_odd, stage1_azimuth_odd}];
    gather_s11 <= bank_sample[{!stage1_row_odd, !stage1_azimuth_odd}];
    gather_inside <= stage1_inside;
    gather_fr <= stage1_fr;
    gather_fa <= stage1_fa;
    gather_seed_tile <= stage1_seed_tile;
    gather_k <= stage1_k;
    gather_tile <= stage1_tile;
    gather_index <= stage1_index;
  end

endmodule
