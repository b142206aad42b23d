// Grid slice with its window banks, cell pipeline, grid banks, readout and memory BIST.
module rga_slice (
  input  logic         clk,
  input  logic         rst_sync,

  // WINDOW BEATS
  input  logic         beat_valid,
  input  logic         beat_abort,
  input  logic [511:0] beat_data,
  output logic         window_credit,

  // TILE CONTEXT
  input  logic         seed_valid,
  input  logic [31:0]  seed_data,

  // READOUT
  input  logic         read_start,
  output logic         read_valid,
  output logic [127:0] read_data,
  input  logic         read_credit,

  // MEMORY BIST
  input  logic         mbist_run,
  output logic         mbist_done,
  output logic [7:0]   mbist_fail,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out);

  localparam int SIDE_WIDTH = 19;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // RESETS
  // The datapath stays in reset while BIST owns the macros.
  logic datapath_reset;
  logic bist_reset;

  always_ff @(posedge clk) begin
    datapath_reset <= rst_sync || mbist_run;
    bist_reset <= rst_sync;
  end

  // WINDOW LOADER
  logic             window_release;
  logic             window_abort;
  logic             window_done;
  logic             window_closing;
  logic [1:0]       load_tag;
  logic             load_half;
  logic [3:0]       window_write_enable;
  logic [6:0]       window_write_address;
  logic [3:0][63:0] window_write_data;

  rga_window_load u_window_load (
    .clk            (clk),
    .rst            (datapath_reset),
    .beat_valid     (beat_valid),
    .beat_abort     (beat_abort),
    .beat_data      (beat_data),
    .window_credit  (window_credit),
    .window_release (window_release),
    .window_abort   (window_abort),
    .window_done    (window_done),
    .window_closing (window_closing),
    .load_tag       (load_tag),
    .load_half      (load_half),
    .write_enable   (window_write_enable),
    .write_address  (window_write_address),
    .write_data     (window_write_data));

  // PIPELINE CLOCK
  // The scanner and the polar unit stop while the gather waits. The gate stays
  // open in reset so that their valid bits clear.
  logic advance;
  logic gated_clk;

  rga_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (advance || datapath_reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk));

  // CELL SCANNER
  logic [4:0]  loading_tile;
  logic        seed_clear;
  logic [4:0]  seed_clear_tile;
  logic        scan_valid;
  logic [31:0] scan_x;
  logic [31:0] scan_y;
  logic [15:0] scan_range_scale;
  logic [15:0] scan_az_scale;
  logic [15:0] scan_r0;
  logic [15:0] scan_a0;
  logic [1:0]  scan_tag;
  logic        scan_seed;
  logic [2:0]  scan_k;
  logic [4:0]  scan_tile;
  logic [7:0]  scan_index;

  rga_cell_scan u_cell_scan (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .rst              (datapath_reset),
    .advance          (advance),
    .seed_valid       (seed_valid),
    .seed_data        (seed_data),
    .load_tag         (load_tag),
    .window_abort     (window_abort),
    .window_done      (window_done),
    .loading_tile     (loading_tile),
    .seed_clear       (seed_clear),
    .seed_clear_tile  (seed_clear_tile),
    .cell_valid       (scan_valid),
    .cell_x           (scan_x),
    .cell_y           (scan_y),
    .cell_range_scale (scan_range_scale),
    .cell_az_scale    (scan_az_scale),
    .cell_r0          (scan_r0),
    .cell_a0          (scan_a0),
    .cell_tag         (scan_tag),
    .cell_seed        (scan_seed),
    .cell_k           (scan_k),
    .cell_tile        (scan_tile),
    .cell_index       (scan_index));

  // POLAR UNIT
  logic                  polar_valid;
  logic                  polar_inside;
  logic [4:0]            polar_ri;
  logic [7:0]            polar_fr;
  logic [4:0]            polar_ai;
  logic [7:0]            polar_fa;
  logic [SIDE_WIDTH-1:0] polar_side;

  rga_polar #(.SIDE_WIDTH(SIDE_WIDTH)) u_polar (
    .clk            (gated_clk),
    .rst            (datapath_reset),
    .in_valid       (scan_valid),
    .in_x           (scan_x),
    .in_y           (scan_y),
    .in_range_scale (scan_range_scale),
    .in_az_scale    (scan_az_scale),
    .in_r0          (scan_r0),
    .in_a0          (scan_a0),
    .in_side        ({scan_tag, scan_seed, scan_k, scan_tile, scan_index}),
    .out_valid      (polar_valid),
    .out_inside     (polar_inside),
    .out_ri         (polar_ri),
    .out_fr         (polar_fr),
    .out_ai         (polar_ai),
    .out_fa         (polar_fa),
    .out_side       (polar_side));

  // GATHER
  logic [1:0]        polar_tag;
  logic              polar_seed;
  logic [2:0]        polar_k;
  logic [4:0]        polar_tile;
  logic [7:0]        polar_index;
  logic [31:0]       tile_valid;
  logic [31:0]       readout_pending;
  logic [31:0]       readout_wait;
  logic              tile_written;
  logic [4:0]        tile_written_tile;
  logic              tile_start;
  logic [3:0]        window_read_enable;
  logic [3:0][6:0]   window_read_address;
  logic [3:0][63:0]  window_read_data;
  logic              gather_valid;
  logic              gather_inside;
  logic [15:0]       gather_s00;
  logic [15:0]       gather_s01;
  logic [15:0]       gather_s10;
  logic [15:0]       gather_s11;
  logic [7:0]        gather_fr;
  logic [7:0]        gather_fa;
  logic              gather_seed_tile;
  logic [2:0]        gather_k;
  logic [4:0]        gather_tile;
  logic [7:0]        gather_index;

  assign {polar_tag, polar_seed, polar_k, polar_tile, polar_index} = polar_side;

  rga_gather u_gather (
    .clk               (clk),
    .rst               (datapath_reset),
    .cell_valid        (polar_valid),
    .cell_inside       (polar_inside),
    .cell_ri           (polar_ri),
    .cell_fr           (polar_fr),
    .cell_ai           (polar_ai),
    .cell_fa           (polar_fa),
    .cell_tag          (polar_tag),
    .cell_seed         (polar_seed),
    .cell_k            (polar_k),
    .cell_tile         (polar_tile),
    .cell_index        (polar_index),
    .advance           (advance),
    .load_tag          (load_tag),
    .load_half         (load_half),
    .window_done       (window_done),
    .window_release    (window_release),
    .tile_valid        (tile_valid),
    .readout_pending   (readout_pending),
    .readout_wait      (readout_wait),
    .tile_written      (tile_written),
    .tile_written_bank (tile_written_tile[1:0]),
    .tile_start        (tile_start),
    .read_enable       (window_read_enable),
    .read_address      (window_read_address),
    .read_data         (window_read_data),
    .gather_valid      (gather_valid),
    .gather_inside     (gather_inside),
    .gather_s00        (gather_s00),
    .gather_s01        (gather_s01),
    .gather_s10        (gather_s10),
    .gather_s11        (gather_s11),
    .gather_fr         (gather_fr),
    .gather_fa         (gather_fa),
    .gather_seed_tile  (gather_seed_tile),
    .gather_k          (gather_k),
    .gather_tile       (gather_tile),
    .gather_index      (gather_index));

  // BILINEAR INTERPOLATOR
  logic        early_valid;
  logic [4:0]  early_tile;
  logic [7:0]  early_index;
  logic        power_valid;
  logic [15:0] power;
  logic        power_inside;
  logic        power_seed_tile;
  logic [2:0]  power_k;
  logic [4:0]  power_tile;
  logic [7:0]  power_index;

  rga_bilinear u_bilinear (
    .clk           (clk),
    .rst           (datapath_reset),
    .in_valid      (gather_valid),
    .in_inside     (gather_inside),
    .in_s00        (gather_s00),
    .in_s01        (gather_s01),
    .in_s10        (gather_s10),
    .in_s11        (gather_s11),
    .in_fr         (gather_fr),
    .in_fa         (gather_fa),
    .in_seed_tile  (gather_seed_tile),
    .in_k          (gather_k),
    .in_tile       (gather_tile),
    .in_index      (gather_index),
    .early_valid   (early_valid),
    .early_tile    (early_tile),
    .early_index   (early_index),
    .out_valid     (power_valid),
    .out_power     (power),
    .out_inside    (power_inside),
    .out_seed_tile (power_seed_tile),
    .out_k         (power_k),
    .out_tile      (power_tile),
    .out_index     (power_index));

  // LOG AVERAGE
  logic [3:0]        update_busy;
  logic              readout_issue;
  logic [1:0]        readout_bank;
  logic [7:0]        readout_address;
  logic [3:0]        grid_enable;
  logic [3:0]        grid_write_enable;
  logic [3:0][7:0]   grid_address;
  logic [127:0]      grid_write_data;
  logic [3:0][127:0] grid_read_data;

  rga_log_average u_log_average (
    .clk               (clk),
    .rst               (datapath_reset),
    .early_valid       (early_valid),
    .early_tile        (early_tile),
    .early_index       (early_index),
    .cell_valid        (power_valid),
    .cell_power        (power),
    .cell_inside       (power_inside),
    .cell_seed_tile    (power_seed_tile),
    .cell_k            (power_k),
    .cell_tile         (power_tile),
    .cell_index        (power_index),
    .update_busy       (update_busy),
    .readout_issue     (readout_issue),
    .readout_bank      (readout_bank),
    .readout_address   (readout_address),
    .tile_written      (tile_written),
    .tile_written_tile (tile_written_tile),
    .grid_enable       (grid_enable),
    .grid_write_enable (grid_write_enable),
    .grid_address      (grid_address),
    .grid_write_data   (grid_write_data),
    .grid_read_data    (grid_read_data));

  // READOUT
  rga_slice_readout u_readout (
    .clk               (clk),
    .rst               (datapath_reset),
    .read_start        (read_start),
    .read_credit       (read_credit),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .window_done       (window_done),
    .window_closing    (window_closing),
    .window_done_tile  (loading_tile),
    .tile_start        (tile_start),
    .tile_start_tile   (polar_tile),
    .tile_written      (tile_written),
    .tile_written_tile (tile_written_tile),
    .seed_clear        (seed_clear),
    .seed_clear_tile   (seed_clear_tile),
    .tile_valid        (tile_valid),
    .readout_pending   (readout_pending),
    .readout_wait      (readout_wait),
    .update_busy       (update_busy),
    .readout_issue     (readout_issue),
    .readout_bank      (readout_bank),
    .readout_address   (readout_address),
    .grid_read_data    (grid_read_data));

  // MEMORY BIST
  logic       bist_select;
  logic [7:0] bist_address;
  logic       bist_write_value;
  logic       bist_window_write_enable;
  logic       bist_window_read_enable;
  logic       bist_grid_enable;
  logic       bist_grid_write_enable;

  rga_mbist u_mbist (
    .clk                 (clk),
    .rst                 (bist_reset),
    .mbist_run           (mbist_run),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .bist_select         (bist_select),
    .bist_address        (bist_address),
    .bist_write_value    (bist_write_value),
    .window_write_enable (bist_window_write_enable),
    .window_read_enable  (bist_window_read_enable),
    .grid_enable         (bist_grid_enable),
    .grid_write_enable   (bist_grid_write_enable),
    .window_read_data    (window_read_data),
    .grid_read_data      (grid_read_data));

  // WINDOW BANKS
  rga_sram_window u_window_bank0 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (window_write_enable[0]),
    .write_address     (window_write_address),
    .write_data        (window_write_data[0]),
    .read_enable       (window_read_enable[0]),
    .read_address      (window_read_address[0]),
    .read_data         (window_read_data[0]),
    .bist_select       (bist_select),
    .bist_write_enable (bist_window_write_enable),
    .bist_read_enable  (bist_window_read_enable),
    .bist_address      (bist_address[6:0]),
    .bist_write_value  (bist_write_value));

  rga_sram_window u_window_bank1 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (window_write_enable[1]),
    .write_address     (window_write_address),
    .write_data        (window_write_data[1]),
    .read_enable       (window_read_enable[1]),
    .read_address      (window_read_address[1]),
    .read_data         (window_read_data[1]),
    .bist_select       (bist_select),
    .bist_write_enable (bist_window_write_enable),
    .bist_read_enable  (bist_window_read_enable),
    .bist_address      (bist_address[6:0]),
    .bist_write_value  (bist_write_value));

  rga_sram_window u_window_bank2 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (window_write_enable[2]),
    .write_address     (window_write_address),
    .write_data        (window_write_data[2]),
    .read_enable       (window_read_enable[2]),
    .read_address      (window_read_address[2]),
    .read_data         (window_read_data[2]),
    .bist_select       (bist_select),
    .bist_write_enable (bist_window_write_enable),
    .bist_read_enable  (bist_window_read_enable),
    .bist_address      (bist_address[6:0]),
    .bist_write_value  (bist_write_value));

  rga_sram_window u_window_bank3 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (window_write_enable[3]),
    .write_address     (window_write_address),
    .write_data        (window_write_data[3]),
    .read_enable       (window_read_enable[3]),
    .read_address      (window_read_address[3]),
    .read_data         (window_read_data[3]),
    .bist_select       (bist_select),
    .bist_write_enable (bist_window_write_enable),
    .bist_read_enable  (bist_window_read_enable),
    .bist_address      (bist_address[6:0]),
    .bist_write_value  (bist_write_value));

  // GRID BANKS
  rga_sram_grid u_grid_bank0 (
    .clk               (clk),
    .test_mode         (test_mode),
    .enable            (grid_enable[0]),
    .write_enable      (grid_write_enable[0]),
    .address           (grid_address[0]),
    .write_data        (grid_write_data),
    .read_data         (grid_read_data[0]),
    .bist_select       (bist_select),
    .bist_enable       (bist_grid_enable),
    .bist_write_enable (bist_grid_write_enable),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value));

  rga_sram_grid u_grid_bank1 (
    .clk               (clk),
    .test_mode         (test_mode),
    .enable            (grid_enable[1]),
    .write_enable      (grid_write_enable[1]),
    .address           (grid_address[1]),
    .write_data        (grid_write_data),
    .read_data         (grid_read_data[1]),
    .bist_select       (bist_select),
    .bist_enable       (bist_grid_enable),
    .bist_write_enable (bist_grid_write_enable),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value));

  rga_sram_grid u_grid_bank2 (
    .clk               (clk),
    .test_mode         (test_mode),
    .enable            (grid_enable[2]),
    .write_enable      (grid_write_enable[2]),
    .address           (grid_address[2]),
    .write_data        (grid_write_data),
    .read_data         (grid_read_data[2]),
    .bist_select       (bist_select),
    .bist_enable       (bist_grid_enable),
    .bist_write_enable (bist_grid_write_enable),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value));

  rga_sram_grid u_grid_bank3 (
    .clk               (clk),
    .test_mode         (test_mode),
    .enable            (grid_enable[3]),
    .write_enable      (grid_write_enable[3]),
    .address           (grid_address[3]),
    .write_data        (grid_write_data),
    .read_data         (grid_read_data[3]),
    .bist_select       (bist_select),
    .bist_enable       (bist_grid_enable),
    .bist_write_enable (bist_grid_write_enable),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value));

endmodule
