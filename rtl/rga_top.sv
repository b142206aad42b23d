// Range-angle grid accumulator top with its parser, spine, readout, TAP and slices.
module rga_top #(parameter int SLICES = 6) (
  input  logic         clk,
  input  logic         rst_n,

  // INGRESS STREAM
  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // READOUT STREAM
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // JTAG
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  // The last four chains reach the top's flops only when they are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*SLICES+3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*SLICES+3:0] scan_out);

  // RESETS
  // The ports close at the first edge after reset_req or the BIST run level
  // rises, and the datapath and the slices are reset one cycle later.
  logic reset_req;
  logic mbist_run;
  logic port_close;
  logic rst;
  logic slice_reset;
  logic slice_mbist_run;

  rga_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_req (reset_req));

  assign port_close = reset_req || mbist_run;

  // The slice holds its own datapath in reset while mbist_run is high, so its
  // rst_sync carries rst_n alone and leaves the slice's BIST engine running.
  always_ff @(posedge clk) begin
    rst <= port_close;
    slice_reset <= reset_req;
    slice_mbist_run <= mbist_run;
  end

  // SLICE SIGNALS
  logic [SLICES-1:0]             beat_valid;
  logic [SLICES-1:0]             beat_abort;
  logic [511:0]                  beat_data;
  logic [SLICES-1:0]             window_credit;
  logic [SLICES-1:0]             seed_valid;
  logic [31:0]                   seed_data;
  logic                          read_start;
  logic [SLICES-1:0]             read_valid;
  logic [SLICES-1:0][127:0]      read_data;
  logic [SLICES-1:0]             read_credit;
  logic [SLICES-1:0]             mbist_done;
  logic [SLICES-1:0][7:0]        mbist_fail;

  // SLICE OUTPUT REGISTERS
  // The BIST results are reset by rst_n alone, because the datapath reset is
  // held high for the whole run.
  logic [SLICES-1:0]             window_credit_q;
  logic [SLICES-1:0]             mbist_done_q;
  logic [SLICES-1:0][7:0]        mbist_fail_q;
  logic [SLICES-1:0][7:0]        mbist_fail_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_credit_q <= '0;
    end else begin
      window_credit_q <= window_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_req) begin
      mbist_done_q <= '0;
      mbist_fail_q <= '0;
    end else begin
      mbist_done_q <= mbist_done;
      mbist_fail_q <= mbist_fail;
    end
  end

  // INGRESS PARSER
  logic [511:0]      ingress_data;
  logic [SLICES-1:0] deal_valid;
  logic [SLICES-1:0] deal_abort;
  logic              deal_read_start;
  logic              readout_start;
  logic              readout_busy;
  logic              seed_start;
  logic [1:0]        seed_tag;
  logic              seed_busy;
  logic              seed_full;
  logic              pose_write;
  logic              error_type;
  logic              error_tlast;
  logic              error_header;
  logic              error_order;

  rga_ingress #(.SLICES(SLICES)) u_ingress (
    .clk             (clk),
    .rst             (rst),
    .port_close      (port_close),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .ingress_data    (ingress_data),
    .deal_valid      (deal_valid),
    .deal_abort      (deal_abort),
    .deal_read_start (deal_read_start),
    .window_credit   (window_credit_q),
    .readout_busy    (readout_busy),
    .readout_start   (readout_start),
    .seed_start      (seed_start),
    .seed_tag        (seed_tag),
    .seed_busy       (seed_busy),
    .seed_full       (seed_full),
    .pose_write      (pose_write),
    .error_type      (error_type),
    .error_tlast     (error_tlast),
    .error_header    (error_header),
    .error_order     (error_order));

  // CONFIGURATION
  logic        status_request;
  logic        status_request_sync;
  logic        status_ready;
  logic [31:0] status_counters;
  logic        pose_seed;
  logic [2:0]  pose_k;
  logic [31:0] pose_x;
  logic [31:0] pose_y;
  logic [15:0] pose_cos;
  logic [15:0] pose_sin;
  logic [15:0] range_scale;
  logic [15:0] az_scale;

  rga_sync #(.WIDTH(1)) u_status_sync (
    .clk      (clk),
    .async_in (status_request),
    .sync_out (status_request_sync));

  rga_config u_config (
    .clk                (clk),
    .rst                (rst),
    .pose_write         (pose_write),
    .header_seed        (ingress_data[8]),
    .header_k           (ingress_data[18:16]),
    .header_x           (ingress_data[63:32]),
    .header_y           (ingress_data[95:64]),
    .header_cos         (ingress_data[111:96]),
    .header_sin         (ingress_data[127:112]),
    .header_range_scale (ingress_data[143:128]),
    .header_az_scale    (ingress_data[159:144]),
    .pose_seed          (pose_seed),
    .pose_k             (pose_k),
    .pose_x             (pose_x),
    .pose_y             (pose_y),
    .pose_cos           (pose_cos),
    .pose_sin           (pose_sin),
    .range_scale        (range_scale),
    .az_scale           (az_scale),
    .error_type         (error_type),
    .error_tlast        (error_tlast),
    .error_header       (error_header),
    .error_order        (error_order),
    .status_request     (status_request_sync),
    .status_ready       (status_ready),
    .status_counters    (status_counters));

  // TILE SEEDS
  rga_tile_seed #(.SLICES(SLICES)) u_tile_seed (
    .clk          (clk),
    .rst          (rst),
    .start        (seed_start),
    .start_tile   (ingress_data[12:8]),
    .start_tag    (seed_tag),
    .start_origin (ingress_data[32 +: 32*SLICES]),
    .busy         (seed_busy),
    .full         (seed_full),
    .pose_seed    (pose_seed),
    .pose_k       (pose_k),
    .pose_x       (pose_x),
    .pose_y       (pose_y),
    .pose_cos     (pose_cos),
    .pose_sin     (pose_sin),
    .range_scale  (range_scale),
    .az_scale     (az_scale),
    .seed_valid   (seed_valid),
    .seed_data    (seed_data));

  // SPINE
  rga_spine #(.SLICES(SLICES)) u_spine (
    .clk             (clk),
    .rst             (rst),
    .ingress_data    (ingress_data),
    .deal_valid      (deal_valid),
    .deal_abort      (deal_abort),
    .deal_read_start (deal_read_start),
    .readout_start   (readout_start),
    .beat_valid      (beat_valid),
    .beat_abort      (beat_abort),
    .beat_data       (beat_data),
    .read_start      (read_start));

  // READOUT ARBITER
  rga_readout #(.SLICES(SLICES)) u_readout (
    .clk           (clk),
    .rst           (rst),
    .port_close    (port_close),
    .start         (readout_start),
    .busy          (readout_busy),
    .slot_valid    (read_valid),
    .slot_data     (read_data),
    .read_credit   (read_credit),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready));

  // TEST ACCESS PORT AND BIST
  logic        mbist_run_level;
  logic        mbist_done_level;
  logic [63:0] mbist_fail_bits;

  always_comb begin
    mbist_fail_bits = '0;
    mbist_fail_bits[8*SLICES-1:0] = mbist_fail_held;
  end

  rga_tap u_tap (
    .tck                (tck),
    .tms                (tms),
    .tdi                (tdi),
    .trst_n             (trst_n),
    .tdo                (tdo),
    .mbist_run_level    (mbist_run_level),
    .mbist_done_level   (mbist_done_level),
    .mbist_fail         (mbist_fail_bits),
    .status_request     (status_request),
    .status_ready_level (status_ready),
    .status_counters    (status_counters));

  rga_mbist_seq #(.SLICES(SLICES)) u_mbist_seq (
    .clk        (clk),
    .rst        (reset_req),
    .run_level  (mbist_run_level),
    .mbist_run  (mbist_run),
    .slice_done (mbist_done_q),
    .slice_fail (mbist_fail_q),
    .done_level (mbist_done_level),
    .fail_bits  (mbist_fail_held));

  // SLICES
  // Chains 0 to 4*SLICES-1 run through the slices and the last four through
  // the top's flops once they are stitched after synthesis, so the RTL
  // leaves the chain ends open.
  assign scan_out = '0;

  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    /* verilator lint_off PINCONNECTEMPTY */
    rga_slice u_slice (
      .clk           (clk),
      .rst_sync      (slice_reset),
      .beat_valid    (beat_valid[i]),
      .beat_abort    (beat_abort[i]),
      .beat_data     (beat_data),
      .window_credit (window_credit[i]),
      .seed_valid    (seed_valid[i]),
      .seed_data     (seed_data),
      .read_start    (read_start),
      .read_valid    (read_valid[i]),
      .read_data     (read_data[i]),
      .read_credit   (read_credit[i]),
      .mbist_run     (slice_mbist_run),
      .mbist_done    (mbist_done[i]),
      .mbist_fail    (mbist_fail[i]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[4*i +: 4]),
      .scan_out      ());
    /* verilator lint_on PINCONNECTEMPTY */
  end

endmodule
