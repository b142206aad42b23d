module rga_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rga_tb_pkg::*;

  localparam int SLICES = 6;
  localparam int READOUT_BEATS = 1024 * SLICES;
  localparam int COMMAND_DEPTH = 1 << 16;
  localparam int EXPECTED_DEPTH = 1 << 19;
  localparam int WATCHDOG_CYCLES = 50000;
  localparam int ERROR_LIMIT = 20;
  localparam int LATE_MESSAGES = 4;                     // late beats reported one by one in a readout
  localparam int REOPEN_CYCLES = 64;                    // ready high again after a reset or BIST
  localparam int RELEASE_CYCLES = 6;                    // last update write to the tile's beat
  localparam int CLOSE_CYCLES = 6;                      // Update-DR falling edge to the ports closed for BIST
  localparam int COPY_CYCLES = 4;                       // Update-DR falling edge to the STATUS copy
  localparam int TILES = 32;
  localparam real TCK_PHASE_NS = 3.7;                   // never on a clk edge
  localparam logic [31:0] IDCODE_VALUE = 32'h1B0B_1001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic [511:0] s_axis_tdata;
  logic         s_axis_tuser;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         scan_en;
  logic         test_mode;
  logic [4*SLICES+3:0] scan_in;
  logic [4*SLICES+3:0] scan_out;

  rga_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SETTINGS
  string       test_name = "";
  real         period_ns = 1.0;
  real         drive_skew_ns = 0.25;
  real         tck_period_ns = 20.0;
  real         tck_low_extra_ns = 0.0;             // stretches the next low phase of tck once
  int unsigned random_state = 32'h2545_F491;
  int          gap_pct = 0;
  int          max_cycles = 3000000;
  int          window_fault_slice = 5;
  int          window_fault_bank = 2;
  int          grid_fault_slice = 2;
  int          grid_fault_bank = 1;
  bit          settings_ready = 0;

  // CASE FILES
  logic [639:0] commands [COMMAND_DEPTH];
  logic [128:0] expected [EXPECTED_DEPTH];          // bit 128 marks an entry past the end of the file
  int           expected_count = 0;

  // BENCH STATE
  int unsigned cycle = 0;
  real         last_rise_time = -1.0;
  int unsigned progress_cycle = 0;
  int          error_count = 0;
  bit          timing_checks_on = 0;
  bit          playback_done = 0;
  int          command_index = 0;                    // line of the command being played
  int          command_beats = 0;

  // samples at the falling edge, which hold through the next rising edge
  logic         s_ready_sample = 0;
  logic         m_valid_sample = 0;
  logic [127:0] m_data_sample = '0;
  logic         m_last_sample = 0;

  // reset and BIST bookkeeping
  int unsigned reset_fall_cycle = 0;
  int unsigned reset_rise_cycle = 0;
  bit          reset_seen_rise = 0;
  bit          reopen_pending = 0;
  real         reopen_deadline = 0.0;
  string       reopen_reason = "";
  bit          run_level_model = 0;
  bit          bist_owns = 0;
  real         bist_close_by = 0.0;
  bit          close_open_reported = 0;
  int          close_edge = 0;
  logic [3:0]  current_ir = IR_IDCODE;
  bit          tap_busy = 0;
  bit          tap_needs_reset = 1;

  // readout bookkeeping
  // Tile state is kept per slice, at index SLICES * tile + slice.
  typedef enum bit [1:0] {
    TILE_FREE,                                       // no update ahead of the READOUT left to write
    TILE_WAITING,                                    // an update ahead of the READOUT not yet written
    TILE_WRITTEN                                     // the last update ahead written, at written_cycle
  } tile_wait_t;

  typedef struct {
    int unsigned accept_cycle;
    bit          zero_expected;                      // expected from the grid state, not the file
    int unsigned updates_ahead[TILES * SLICES];      // windows complete at the READOUT
    int          group_ahead[TILES * SLICES];        // group of the newest of them
    tile_wait_t  tile_wait[TILES * SLICES];
    int unsigned written_cycle[TILES * SLICES];
  } readout_request_t;

  readout_request_t readout_queue[$];
  int          readouts_requested = 0;
  int          readouts_completed = 0;
  int          completed_at_last_wait = 0;
  int          readout_ordinal = 0;
  int          readout_beat = 0;
  int          expected_base = 0;
  int unsigned first_beat_cycle = 0;
  int          beats_dropped = 0;
  int          readout_mismatches = 0;
  string       mismatch_messages[$];
  int unsigned last_beat_cycle = 0;
  int          missed_cycles = 0;                  // cycles the next beat is overdue with m_axis_tready high
  int          late_beats = 0;
  int          late_cycles = 0;
  int          first_late_beat = 0;
  int          allowed_cycles = 0;                // cycles without a beat that the rule allows
  bit          stall_pending = 0;
  logic [127:0] stall_data = '0;
  logic        stall_last = 0;

  // stream parser model
  typedef enum bit [1:0] {PARSE_HEADER, PARSE_GROUP, PARSE_DISCARD} parse_state_t;

  parse_state_t parse_state = PARSE_DISCARD;
  int          tile_due = -1;                      // -1 until a POSE
  int          group_tile = 0;
  int          group_beat = 0;
  int          group_number = 0;                   // groups accepted, counted from 0
  int          groups_accepted = 0;
  int unsigned windows_complete[TILES * SLICES] = '{default: 0};
  int unsigned windows_written[TILES * SLICES] = '{default: 0};
  int          window_group[TILES * SLICES] = '{default: 0};

  // frame timing
  int          segment = 0;
  int unsigned pose_cycles[$];
  int          pose_segments[$];
  real         pose_times[$];

  // STATUS
  int          status_reads = 0;
  int          bist_commands = 0;

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_word() % (high - low + 1);
  endfunction

  // ERRORS
  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", error_count);
      $error("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0)
        period_ns = 1.0;
    end
    drive_skew_ns = period_ns / 4.0;
    settings_ready = 1'b1;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      last_rise_time = $realtime;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    real low_ns;

    tck = 1'b0;
    if ($value$plusargs("tck_ns=%f", tck_period_ns)) begin
      if (tck_period_ns <= 0.0)
        tck_period_ns = 20.0;
    end
    #(TCK_PHASE_NS);
    forever begin
      tck = 1'b1;
      #(tck_period_ns / 2.0);
      tck = 1'b0;
      low_ns = tck_period_ns / 2.0 + tck_low_extra_ns;
      tck_low_extra_ns = 0.0;
      #(low_ns);
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail({$sformatf("watchdog: no progress for %0d cycles at command %0d after %0d of its beats, ", WATCHDOG_CYCLES,
                      command_index, command_beats),
            $sformatf("readouts %0d of %0d, readout beat %0d, s_axis_tready %0b, m_axis_tvalid %0b", readouts_completed,
                      readouts_requested, readout_beat, s_ready_sample, m_valid_sample)});
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run longer than %0d cycles", max_cycles));
      finish_run();
    end
  end

  // PAYLOAD GENERATOR
  function automatic logic [31:0] hash32(logic [31:0] value);
    logic [31:0] x;

    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [511:0] payload_beat(int unsigned beat, int unsigned mode, logic [31:0] seed, int unsigned tile);
    logic [511:0] data;
    logic [31:0]  slice;
    logic [31:0]  row;
    logic [31:0]  sample;

    slice = beat % SLICES;
    row = beat / SLICES;
    for (int a = 0; a < 32; a++) begin
      case (mode)
        0: sample = hash32(seed ^ (tile << 20) ^ (slice << 15) ^ (row << 10) ^ (32'(a) << 5)) & 32'hFFFF;
        1: sample = ((row + 32'(a) + seed) & 32'd1) != 0 ? 32'hFFFF : 32'h0000;
        2: sample = seed & 32'hFFFF;
        default: begin
          fail($sformatf("payload mode %0d is not defined", mode));
          sample = 0;
        end
      endcase
      data[16 * a +: 16] = sample[15:0];
    end
    return data;
  endfunction

  // READOUT BOOKKEEPING
  // A reset or BIST drops every readout that was not waited for, as the model does.
  function automatic void cut_readouts(string cause);
    if (readouts_completed > completed_at_last_wait)
      fail($sformatf("%0d readout(s) that the case leaves to be cut by %s had already ended with m_axis_tlast",
                     readouts_completed - completed_at_last_wait, cause));
    if (readout_beat > 0)
      $display("NOTE cycle %0d: %s cuts readout %0d after %0d beats; dropped", cycle, cause, readout_ordinal, readout_beat);
    beats_dropped += readout_beat;
    if (readout_beat > 0 || readout_queue.size() > 0)
      readout_ordinal++;
    readout_beat = 0;
    readout_mismatches = 0;
    mismatch_messages.delete();
    readout_queue.delete();
    readouts_requested = readouts_completed;
    completed_at_last_wait = readouts_completed;
    stall_pending = 0;
    missed_cycles = 0;

    // the parser discards until a header, and no window is left to update
    parse_state = PARSE_DISCARD;
    tile_due = -1;
    windows_complete = windows_written;
  endfunction

  function automatic string describe_beat(int beat, logic [127:0] expected_word, logic [127:0] seen_word);
    int    slice;
    int    word;
    int    tile;
    int    tile_row;
    int    half;
    string lanes;

    slice = beat % SLICES;
    word = beat / SLICES;
    tile = word / 32;
    tile_row = (word % 32) / 2;
    half = word % 2;
    lanes = "";
    for (int lane = 0; lane < 8; lane++) begin
      if (expected_word[16 * lane +: 16] != seen_word[16 * lane +: 16])
        lanes = {lanes, $sformatf(" [cell x %0d y %0d: %04h/%04h]", 16 * (tile % 16) + 8 * half + lane,
                                  32 * slice + 16 * (tile / 16) + tile_row,
                                  expected_word[16 * lane +: 16], seen_word[16 * lane +: 16])};
    end
    return $sformatf("beat %0d slice %0d tile %0d word %0d (row %0d half %0d): expected %032h seen %032h;%s",
                     beat, slice, tile, word, tile_row, half, expected_word, seen_word, lanes);
  endfunction

  function automatic void complete_readout();
    readout_request_t request;
    int unsigned      span;

    request = readout_queue.pop_front();
    foreach (mismatch_messages[i])
      fail($sformatf("readout %0d %s", readout_ordinal, mismatch_messages[i]));
    if (readout_mismatches > mismatch_messages.size())
      fail($sformatf("readout %0d: %0d beats differ in all", readout_ordinal, readout_mismatches));
    span = cycle - first_beat_cycle + 1;
    if (late_beats > LATE_MESSAGES)
      fail($sformatf("readout %0d: %0d beats late by %0d cycles in all, the first at beat %0d", readout_ordinal, late_beats,
                     late_cycles, first_late_beat));
    $display({$sformatf("NOTE cycle %0d: readout %0d complete, %0d cycles from request to first beat, ", cycle,
                        readout_ordinal, first_beat_cycle - request.accept_cycle),
              $sformatf("%0d cycles for the beats (%0d empty cycles allowed, %0d late), %0d mismatches", span,
                        allowed_cycles, late_cycles, readout_mismatches)});
    if (!request.zero_expected)
      expected_base += READOUT_BEATS;
    readouts_completed++;
    readout_ordinal++;
    readout_beat = 0;
    readout_mismatches = 0;
    mismatch_messages.delete();
  endfunction

  // READOUT RATE
  // With m_axis_tready high a readout runs at one beat a cycle. A beat may wait
  // only for the update of a window of its own tile and slice that was complete
  // ahead of the READOUT, and only until that update has written the tile.
  // RELEASE_CYCLES covers the word's way out after the last write: the bank
  // read in the next cycle, the slice's pin register, the return queue, the
  // output register and the skid buffer that drives the port.
  function automatic int tile_index(int beat);
    return SLICES * (beat / (32 * SLICES)) + beat % SLICES;
  endfunction

  // Returns 0 while the next beat may still wait for an update
  function automatic int unsigned next_beat_due();
    int          index;
    int unsigned due;

    index = tile_index(readout_beat);
    due = last_beat_cycle + 1;
    if (readout_queue[0].tile_wait[index] == TILE_WAITING)
      due = 0;
    else if (readout_queue[0].tile_wait[index] == TILE_WRITTEN
             && readout_queue[0].written_cycle[index] + RELEASE_CYCLES > due)
      due = readout_queue[0].written_cycle[index] + RELEASE_CYCLES;
    return due;
  endfunction

  function automatic void report_late_beat();
    int    index;
    string unit;
    string reason;

    index = tile_index(readout_beat);
    if (late_beats == 0)
      first_late_beat = readout_beat;
    late_beats++;
    late_cycles += missed_cycles;
    if (late_beats > LATE_MESSAGES)
      return;
    unit = missed_cycles == 1 ? "cycle" : "cycles";
    if (readout_queue[0].tile_wait[index] == TILE_WRITTEN)
      reason = $sformatf("it waited for the update of group %0d, whose last word was written at cycle %0d, so it was due at cycle %0d",
                         readout_queue[0].group_ahead[index], readout_queue[0].written_cycle[index], next_beat_due());
    else if (readout_queue[0].updates_ahead[index] > 0)
      reason = $sformatf("the update of group %0d, the last of its tile ahead of the READOUT, was written before it, so it was due at cycle %0d",
                         readout_queue[0].group_ahead[index], next_beat_due());
    else
      reason = $sformatf("no window of its tile was complete ahead of the READOUT, so it was due at cycle %0d", next_beat_due());
    fail($sformatf("readout %0d beat %0d (slice %0d tile %0d) is late by %0d %s with m_axis_tready high: %s",
                   readout_ordinal, readout_beat, readout_beat % SLICES, readout_beat / (32 * SLICES), missed_cycles,
                   unit, reason));
  endfunction

  function automatic void take_readout_beat(logic [127:0] data, logic last);
    logic [127:0] expected_word;
    int           index;

    progress_cycle = cycle;

    // a cut readout's beats
    if (!rst_n || bist_owns) begin
      beats_dropped++;
      if (last)
        fail("a beat of a readout cut by reset or BIST carried m_axis_tlast");
      return;
    end

    if (readout_queue.size() == 0) begin
      fail($sformatf("readout beat %032h with no readout requested", data));
      return;
    end

    // readout rate
    if (readout_beat == 0) begin
      first_beat_cycle = cycle;
      late_beats = 0;
      late_cycles = 0;
      allowed_cycles = 0;
    end
    else begin
      if (missed_cycles > 0)
        report_late_beat();
      allowed_cycles += cycle - last_beat_cycle - 1 - missed_cycles;
    end
    last_beat_cycle = cycle;
    missed_cycles = 0;

    if (readout_queue[0].zero_expected) begin
      expected_word = '0;
    end
    else begin
      index = expected_base + readout_beat;
      if (index >= expected_count) begin
        if (readout_beat == 0)
          fail($sformatf("readout %0d is beyond the expected file's %0d beats", readout_ordinal, expected_count));
        expected_word = data;
      end
      else begin
        expected_word = expected[index][127:0];
      end
    end

    if (data != expected_word) begin
      readout_mismatches++;
      if (mismatch_messages.size() < 4)
        mismatch_messages.push_back(describe_beat(readout_beat, expected_word, data));
    end
    if (last != (readout_beat == READOUT_BEATS - 1)) begin
      readout_mismatches++;
      mismatch_messages.push_back($sformatf("beat %0d: m_axis_tlast %0b", readout_beat, last));
    end

    readout_beat++;
    if (readout_beat == READOUT_BEATS)
      complete_readout();
  endfunction

  // READOUT SINK
  // In the backpressure run every other readout sees m_axis_tready held high, and the
  // others a random pattern that changes every 2048 beats: even odds, bursts, mostly low.
  // The choice counts complete readouts, so a random sink keeps stalling through a reset
  // that cuts its readout.
  function automatic bit readout_ready_held(int completed);
    return test_name != "backpressure" || completed % 2 == 1;
  endfunction

  initial begin
    int burst_left;
    bit burst_level;

    m_axis_tready = 1'b1;
    burst_left = 0;
    burst_level = 1'b1;
    wait (settings_ready);
    forever begin
      @(posedge clk);
      #(drive_skew_ns);
      if (readout_ready_held(readouts_completed)) begin
        m_axis_tready = 1'b1;
      end
      else if ((readout_beat / 2048) % 3 == 0) begin
        m_axis_tready = random_range(0, 1) == 1;
      end
      else if ((readout_beat / 2048) % 3 == 1) begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = random_range(1, 64);
        end
        burst_left--;
        m_axis_tready = burst_level;
      end
      else begin
        m_axis_tready = random_range(0, 99) < 15;
      end
    end
  end

  // SAMPLES AND PROTOCOL CHECKS
  always @(negedge clk) begin
    s_ready_sample = s_axis_tready;
    m_valid_sample = m_axis_tvalid;
    m_data_sample = m_axis_tdata;
    m_last_sample = m_axis_tlast;

    if (timing_checks_on) begin

      // ports closed in reset
      if (!rst_n && cycle - reset_fall_cycle >= 4 && (s_ready_sample || m_valid_sample))
        fail($sformatf("s_axis_tready %0b m_axis_tvalid %0b, %0d cycles after rst_n fell", s_ready_sample, m_valid_sample,
                       cycle - reset_fall_cycle));
      if (rst_n && reset_seen_rise && cycle - reset_rise_cycle <= 3 && (s_ready_sample || m_valid_sample))
        fail($sformatf("s_axis_tready %0b m_axis_tvalid %0b, %0d cycles after rst_n rose", s_ready_sample, m_valid_sample,
                       cycle - reset_rise_cycle));

      // ports closed while BIST owns the macros
      if (bist_owns && rst_n && $realtime >= bist_close_by) begin
        close_edge = CLOSE_CYCLES + int'($floor(($realtime - bist_close_by) / period_ns));
        if ((s_ready_sample || m_valid_sample) && !close_open_reported) begin
          fail($sformatf("s_axis_tready %0b m_axis_tvalid %0b at rising clk edge %0d after the falling tck edge in the Update-DR that raised the MBIST run level",
                         s_ready_sample, m_valid_sample, close_edge));
          close_open_reported = 1;
        end
        else if (!s_ready_sample && !m_valid_sample && close_open_reported) begin
          $display("NOTE cycle %0d: ports closed at rising clk edge %0d after that falling tck edge", cycle, close_edge);
          close_open_reported = 0;
        end
      end

      // ready again after a reset or BIST
      if (reopen_pending && rst_n && !bist_owns) begin
        if (s_ready_sample) begin
          reopen_pending = 0;
        end
        else if ($realtime > reopen_deadline) begin
          fail($sformatf("s_axis_tready not high again %0d cycles after %s", REOPEN_CYCLES, reopen_reason));
          reopen_pending = 0;
        end
      end

      // stalled beat held
      if (stall_pending && rst_n && !bist_owns) begin
        if (!m_valid_sample)
          fail("m_axis_tvalid fell while a beat was stalled by m_axis_tready");
        else if (m_data_sample != stall_data || m_last_sample != stall_last)
          fail($sformatf("m_axis_tdata or m_axis_tlast changed while stalled: %032h %0b to %032h %0b",
                         stall_data, stall_last, m_data_sample, m_last_sample));
      end
    end
  end

  always @(s_axis_tready or m_axis_tvalid) begin
    if (timing_checks_on && $realtime != last_rise_time)
      fail($sformatf("s_axis_tready %0b m_axis_tvalid %0b changed away from a clk rising edge", s_axis_tready, m_axis_tvalid));
  end

  // READOUT MONITOR
  always @(posedge clk) begin
    int unsigned due;

    // a cycle with m_axis_tready high and no beat, once the next beat is due
    if (timing_checks_on && rst_n && !bist_owns && readout_beat > 0 && readout_queue.size() > 0 && m_axis_tready
        && !m_valid_sample) begin
      due = next_beat_due();
      if (due != 0 && cycle >= due)
        missed_cycles++;
    end

    stall_pending = 0;
    if (timing_checks_on && m_valid_sample) begin
      if (m_axis_tready) begin
        take_readout_beat(m_data_sample, m_last_sample);
      end
      else if (rst_n && !bist_owns) begin
        stall_pending = 1;
        stall_data = m_data_sample;
        stall_last = m_last_sample;
      end
    end
  end

  // UPDATES WRITTEN
  // The write of a tile's last word ends an update, and the updates of a tile
  // in a slice come in stream order, so they are counted against its complete
  // windows. A write with none outstanding is left out: the reset and BIST
  // take every outstanding window with them.
  always @(negedge clk) begin
    rga_tb_pkg::grid_write_t write;
    readout_request_t        request;
    int                      slice;
    int                      bank;
    int                      index;

    while (rga_tb_pkg::grid_writes.size() > 0) begin
      write = rga_tb_pkg::grid_writes.pop_front();
      slice = rga_tb_pkg::number_after(write.path, "g_slice[");
      bank = rga_tb_pkg::number_after(write.path, "u_grid_bank");
      if (slice < 0 || slice >= SLICES || bank < 0 || bank > 3) begin
        fail($sformatf("grid write in %s, which is no grid bank of a slice", write.path));
        continue;
      end
      if (!rst_n || bist_owns)
        continue;
      index = SLICES * (4 * int'(write.address / 32) + bank) + slice;
      if (windows_written[index] < windows_complete[index]) begin
        windows_written[index]++;
        foreach (readout_queue[i]) begin
          request = readout_queue[i];
          if (request.tile_wait[index] == TILE_WAITING && request.updates_ahead[index] == windows_written[index]) begin
            request.tile_wait[index] = TILE_WRITTEN;
            request.written_cycle[index] = cycle;
            readout_queue[i] = request;
          end
        end
      end
    end
  end

  // Every grid bank must report its writes, or the rate check cannot run.
  function automatic void check_grid_models();
    bit [4*SLICES-1:0] found;
    int                slice;
    int                bank;

    found = '0;
    foreach (rga_tb_pkg::grid_models[i]) begin
      slice = rga_tb_pkg::number_after(rga_tb_pkg::grid_models[i], "g_slice[");
      bank = rga_tb_pkg::number_after(rga_tb_pkg::grid_models[i], "u_grid_bank");
      if (slice < 0 || slice >= SLICES || bank < 0 || bank > 3 || found[4 * slice + bank])
        fail($sformatf("grid model %s is not one grid bank of a slice", rga_tb_pkg::grid_models[i]));
      else
        found[4 * slice + bank] = 1'b1;
    end
    if (found != '1)
      fail($sformatf("%0d of the %0d grid banks report their writes, so the readout rate cannot be checked", $countones(found),
                     4 * SLICES));
  endfunction

  // RESET BOOKKEEPING
  always @(negedge rst_n) begin
    reset_fall_cycle = cycle;
    reset_seen_rise = 0;
    reopen_pending = 0;
    bist_owns = 0;
    cut_readouts("rst_n");
  end

  always @(posedge rst_n) begin
    reset_rise_cycle = cycle;
    reset_seen_rise = 1;
    reopen_pending = 1;
    reopen_deadline = $realtime + REOPEN_CYCLES * period_ns;
    reopen_reason = "rst_n rose";
  end

  always @(negedge trst_n) begin
    run_level_model = 0;
    current_ir = IR_IDCODE;
    tap_needs_reset = 1;
    if (bist_owns) begin
      bist_owns = 0;
      reopen_pending = 1;
      reopen_deadline = $realtime + (REOPEN_CYCLES + 0.5) * period_ns;
      reopen_reason = "trst_n ended a BIST run";
    end
  end

  // STREAM DRIVER
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
      progress_cycle = cycle;
    end
    #(drive_skew_ns);
  endtask

  // Packets as the parser takes them (Malformed packets): only a WINDOW GROUP
  // of the tile due reaches the slices, and a slice's window is complete with
  // its row 31, also when the group is cut after it.
  function automatic void note_accepted(logic [511:0] data, logic user, logic last);
    progress_cycle = cycle;
    command_beats++;
    if (user)
      take_header(data, last);
    else if (parse_state == PARSE_GROUP)
      take_payload(last);
    else
      parse_state = PARSE_DISCARD;
  endfunction

  function automatic void take_header(logic [511:0] data, logic last);
    readout_request_t request;

    parse_state = last ? PARSE_HEADER : PARSE_DISCARD;
    case (data[3:0])
      4'd1: begin
        if (last) begin
          tile_due = 0;
          pose_cycles.push_back(cycle);
          pose_segments.push_back(segment);
          pose_times.push_back($realtime);
        end
      end
      4'd2: begin
        if (int'(data[12:8]) == tile_due) begin
          group_tile = tile_due;
          group_number = groups_accepted;
          group_beat = 0;
          groups_accepted++;
          tile_due = tile_due == TILES - 1 ? -1 : tile_due + 1;
          parse_state = last ? PARSE_HEADER : PARSE_GROUP;
        end
      end
      4'd3: begin
        if (last) begin
          request.accept_cycle = cycle;
          request.zero_expected = playback_done;
          for (int index = 0; index < TILES * SLICES; index++) begin
            request.updates_ahead[index] = windows_complete[index];
            request.group_ahead[index] = window_group[index];
            request.tile_wait[index] = windows_written[index] < windows_complete[index] ? TILE_WAITING : TILE_FREE;
            request.written_cycle[index] = 0;
          end
          readout_queue.push_back(request);
          readouts_requested++;
        end
      end
      default: parse_state = PARSE_DISCARD;
    endcase
  endfunction

  function automatic void take_payload(logic last);
    int index;

    if (group_beat / SLICES == 31) begin
      index = SLICES * group_tile + group_beat % SLICES;
      windows_complete[index]++;
      window_group[index] = group_number;
    end
    group_beat++;
    if (group_beat == 32 * SLICES)
      parse_state = last ? PARSE_HEADER : PARSE_DISCARD;
    else if (last)
      parse_state = PARSE_HEADER;
  endfunction

  // Called at a drive point, a quarter period after a rising edge.
  task automatic send_beat(logic [511:0] data, logic user, logic last);
    if (gap_pct > 0 && random_range(0, 99) < gap_pct) begin
      s_axis_tvalid = 1'b0;
      wait_cycles(random_range(1, 4));
    end
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do
      @(posedge clk);
    while (!s_ready_sample);
    note_accepted(data, user, last);
    #(drive_skew_ns);
  endtask

  task automatic send_payload(logic [119:0] arguments);
    int unsigned count;
    int unsigned first;
    logic        last_flag;
    int unsigned mode;
    logic [31:0] seed;
    int unsigned tile;

    count = 32'(arguments[15:0]);
    first = 32'(arguments[31:16]);
    last_flag = arguments[32];
    mode = 32'(arguments[39:36]);
    seed = arguments[79:48];
    tile = 32'(arguments[84:80]);
    for (int unsigned i = 0; i < count; i++)
      send_beat(payload_beat(first + i, mode, seed, tile), 1'b0, last_flag && i == count - 1);
  endtask

  task automatic idle_stream();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    segment++;
  endtask

  task automatic wait_readouts();
    idle_stream();
    while (readouts_completed < readouts_requested) begin
      @(posedge clk);
    end
    #(drive_skew_ns);
    completed_at_last_wait = readouts_completed;
  endtask

  // First beat of a command, offered while rst_n is low
  task automatic first_beat(logic [639:0] command, output bit found, output logic [511:0] data, output logic user,
                            output logic last);
    logic [119:0] arguments;

    arguments = command[631:512];
    found = 0;
    data = '0;
    user = 0;
    last = 0;
    if (command[639:632] == 8'h01) begin
      found = 1;
      data = command[511:0];
      user = 1;
      last = arguments[0];
    end
    if (command[639:632] == 8'h02 && arguments[15:0] != 0) begin
      found = 1;
      data = payload_beat(32'(arguments[31:16]), 32'(arguments[39:36]), arguments[79:48], 32'(arguments[84:80]));
      last = arguments[32] && arguments[15:0] == 1;
    end
  endtask

  // rst_n falls at a random phase within a clk cycle, with the next command's first beat
  // offered from then on. A beat taken before the ports close is lost with the reset,
  // so it is offered again.
  task automatic pulse_rst_n(int length, logic [639:0] next_command);
    bit           offer;
    logic [511:0] data;
    logic         user;
    logic         last;

    idle_stream();
    if (!rst_n)
      wait (rst_n);
    first_beat(next_command, offer, data, user, last);
    @(posedge clk);
    #(random_range(1, 999) * period_ns / 1000.0);
    fork
      begin
        rst_n = 1'b0;
        #(length * period_ns);
        rst_n = 1'b1;
      end
    join_none

    // #0 lets the forked process lower rst_n first, so the beat is never offered before the reset.
    #0;
    if (offer) begin
      s_axis_tdata = data;
      s_axis_tuser = user;
      s_axis_tlast = last;
      s_axis_tvalid = 1'b1;
    end

    do begin
      @(posedge clk);
      progress_cycle = cycle;
      if (offer && s_ready_sample)
        $display("NOTE cycle %0d: beat taken while rst_n is low, lost with the reset and offered again", cycle);
    end while (!rst_n);
    #(drive_skew_ns);
  endtask

  task automatic pulse_trst_n();
    trst_n = 1'b0;
    #(20.0 + random_range(0, 10000) / 1000.0);
    trst_n = 1'b1;
  endtask

  // TAP DRIVER
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    progress_cycle = cycle;
  endtask

  task automatic tap_acquire();
    while (tap_busy)
      @(negedge tck);
    tap_busy = 1;
    if (tap_needs_reset) begin
      tap_reset();
    end
  endtask

  task automatic tap_release();
    tap_busy = 0;
  endtask

  task automatic tap_reset();
    bit unused;

    repeat (5)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    current_ir = IR_IDCODE;
    tap_needs_reset = 0;
  endtask

  task automatic shift_ir(logic [3:0] instruction);
    bit         unused;
    logic [3:0] captured;

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %04b, not 0001", captured));
    current_ir = instruction;
  endtask

  // Leaves the TAP in Exit1-DR; tap_update finishes the scan.
  task automatic shift_dr_to_exit(int length, logic [127:0] data_in, output logic [127:0] data_out);
    bit unused;

    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
  endtask

  task automatic tap_update();
    bit unused;

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(int length, logic [127:0] data_in, output logic [127:0] data_out);
    shift_dr_to_exit(length, data_in, data_out);
    tap_update();
  endtask

  task automatic select_ir(logic [3:0] instruction);
    if (current_ir != instruction)
      shift_ir(instruction);
  endtask

  // From Exit1-DR through Update-DR straight into the next scan (tms high in
  // Update-DR), with tck held low for hold_ns after its falling edge there.
  task automatic rescan_dr(int length, logic [127:0] data_in, output logic [127:0] data_out, input real hold_ns);
    bit unused;

    tap_step(1'b1, 1'b0, unused);
    tck_low_extra_ns = hold_ns;
    shift_dr_to_exit(length, data_in, data_out);
  endtask

  // MBIST DATA REGISTER
  // The run level follows bit 0 of every scan, so the bookkeeping is done in Exit1-DR.
  // The level changes at the falling tck edge in Update-DR, 1.5 tck periods after
  // Exit1-DR is entered, also when tck is then held low.
  task automatic mbist_scan_to_exit(bit run, output bit done, output logic [63:0] fails);
    logic [127:0] captured;
    real          update_fall;

    select_ir(IR_MBIST);
    shift_dr_to_exit(65, {127'b0, run}, captured);
    done = captured[0];
    fails = captured[64:1];
    update_fall = $realtime + 1.5 * tck_period_ns;
    if (run && !run_level_model && rst_n) begin
      cut_readouts("memory BIST");
      bist_owns = 1;
      reopen_pending = 0;
      bist_close_by = update_fall + (CLOSE_CYCLES - 0.5) * period_ns;
      close_open_reported = 0;
    end
    if (!run && bist_owns) begin
      bist_owns = 0;
      reopen_pending = 1;
      reopen_deadline = update_fall + (REOPEN_CYCLES + 0.5) * period_ns;
      reopen_reason = "the falling tck edge in the Update-DR that wrote the MBIST run level 0";
    end
    run_level_model = run;
  endtask

  task automatic mbist_scan(bit run, output bit done, output logic [63:0] fails);
    mbist_scan_to_exit(run, done, fails);
    tap_update();
  endtask

  // The next capture comes straight after the Update-DR that lowers the level,
  // where done and the fail bits must already read 0.
  task automatic mbist_lower_checked(string situation, real hold_ns);
    bit           done;
    logic [63:0]  fails;
    logic [127:0] captured;

    mbist_scan_to_exit(1'b0, done, fails);
    rescan_dr(65, '0, captured, hold_ns);
    tap_update();
    if (captured[64:0] != 0)
      fail($sformatf("MBIST reads done %0b fail bits %016h in the capture right after the run level was written 0 (%s)",
                     captured[0], captured[64:1], situation));
  endtask

  task automatic check_no_pass(string situation);
    bit          done;
    logic [63:0] fails;

    mbist_scan(1'b0, done, fails);
    if (done || fails != 0)
      fail($sformatf("MBIST reads done %0b fails %016h after %s", done, fails, situation));
  endtask

  task automatic check_idcode(string situation);
    logic [127:0] captured;

    select_ir(IR_IDCODE);
    shift_dr(32, '0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h after %s", captured[31:0], situation));
  endtask

  task automatic check_bypass(logic [3:0] instruction);
    logic [127:0] captured;
    logic [15:0]  pattern;

    pattern = 16'(random_word());
    shift_ir(instruction);
    shift_dr(16, {112'b0, pattern}, captured);
    if (captured[15:0] != {pattern[14:0], 1'b0})
      fail($sformatf("instruction %04b: 16 bits %04h came out as %04h, not a one-bit bypass", instruction, pattern,
                     captured[15:0]));
  endtask

  // The ports stay open, so no run has started.
  task automatic check_ports_open(int count, string situation);
    wait_cycles(REOPEN_CYCLES + 8);
    repeat (count) begin
      @(posedge clk);
      if (!s_ready_sample) begin
        fail($sformatf("s_axis_tready fell after %s with the stream idle: a run started", situation));
        break;
      end
    end
    #(drive_skew_ns);
  endtask

  // A full run: start, wait for done, check the fail bits, keep the level high.
  task automatic mbist_run_to_done(logic [63:0] expected_fails, output real start_time);
    bit          done;
    logic [63:0] fails;
    int          polls;

    mbist_scan_to_exit(1'b1, done, fails);
    start_time = $realtime;
    if (done)
      fail("MBIST reads done before the run started");
    tap_update();
    polls = 0;
    done = 0;
    while (!done && polls < 40) begin
      wait_cycles(1000);
      mbist_scan(1'b1, done, fails);
      polls++;
    end
    if (!done)
      fail("memory BIST did not finish");
    else if (fails != expected_fails)
      fail($sformatf("MBIST fail bits %016h, expected %016h", fails, expected_fails));
    else
      $display("NOTE cycle %0d: memory BIST done, fail bits %016h", cycle, fails);
  endtask

  task automatic plant_faults();
    stuck_fault_t fault;

    stuck_faults.delete();
    fault.slice_part = $sformatf("g_slice[%0d]", window_fault_slice);
    fault.bank_part = $sformatf("u_window_bank%0d", window_fault_bank);
    fault.address = random_range(0, 127);
    fault.bit_index = random_range(0, 63);
    fault.value = random_range(0, 1) == 1;
    stuck_faults.push_back(fault);
    fault.slice_part = $sformatf("g_slice[%0d]", grid_fault_slice);
    fault.bank_part = $sformatf("u_grid_bank%0d", grid_fault_bank);
    fault.address = random_range(0, 255);
    fault.bit_index = random_range(0, 127);
    fault.value = random_range(0, 1) == 1;
    stuck_faults.push_back(fault);
    fault_generation++;
    foreach (stuck_faults[i])
      $display("NOTE stuck-at-%0b fault in %s.%s word %0d bit %0d", stuck_faults[i].value, stuck_faults[i].slice_part,
               stuck_faults[i].bank_part, stuck_faults[i].address, stuck_faults[i].bit_index);
  endtask

  task automatic clear_faults();
    stuck_faults.delete();
    fault_generation++;
  endtask

  // One fault in a window bank and one in a grid bank of every slice, stuck at
  // opposite values, so that each slice's engine must find both kinds.
  task automatic plant_faults_every_slice(output logic [63:0] expected_fails);
    stuck_fault_t fault;
    int           window_bank;
    int           grid_bank;

    stuck_faults.delete();
    expected_fails = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      window_bank = slice % 4;
      grid_bank = (slice + 1) % 4;
      fault.slice_part = $sformatf("g_slice[%0d]", slice);
      fault.bank_part = $sformatf("u_window_bank%0d", window_bank);
      fault.address = random_range(0, 127);
      fault.bit_index = random_range(0, 63);
      fault.value = slice % 2 == 1;
      stuck_faults.push_back(fault);
      fault.bank_part = $sformatf("u_grid_bank%0d", grid_bank);
      fault.address = random_range(0, 255);
      fault.bit_index = random_range(0, 127);
      fault.value = slice % 2 == 0;
      stuck_faults.push_back(fault);
      expected_fails[8 * slice + window_bank] = 1'b1;
      expected_fails[8 * slice + 4 + grid_bank] = 1'b1;
    end
    fault_generation++;
    $display("NOTE %0d stuck-at faults, one in a window and one in a grid bank of every slice", stuck_faults.size());
  endtask

  // The fail bits must hold once done is high, because the TAP reads them across
  // the crossing as static. Faults that appear now at the last word of every bank
  // show any read that goes on after the run.
  task automatic check_fails_held(logic [63:0] expected_fails);
    stuck_fault_t fault;
    bit           done;
    logic [63:0]  fails;

    stuck_faults.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      fault.slice_part = $sformatf("g_slice[%0d]", slice);
      for (int bank = 0; bank < 4; bank++) begin
        fault.bank_part = $sformatf("u_window_bank%0d", bank);
        fault.address = 127;
        fault.bit_index = random_range(0, 63);
        fault.value = 1'b1;
        stuck_faults.push_back(fault);
        fault.bank_part = $sformatf("u_grid_bank%0d", bank);
        fault.address = 255;
        fault.bit_index = random_range(0, 127);
        stuck_faults.push_back(fault);
      end
    end
    fault_generation++;
    wait_cycles(300);
    mbist_scan(1'b1, done, fails);
    if (!done || fails != expected_fails)
      fail($sformatf("MBIST reads done %0b fail bits %016h after the run, expected done 1 and %016h", done, fails,
                     expected_fails));
    clear_faults();
  endtask

  // op 0x06: run BIST and give the macros back
  task automatic run_bist_command();
    logic [63:0] expected_fails;
    real         start_time;

    idle_stream();
    bist_commands++;
    expected_fails = '0;
    tap_acquire();
    if (test_name == "mbist_stuck" && bist_commands == 1) begin
      plant_faults();
      expected_fails[8 * window_fault_slice + window_fault_bank] = 1'b1;
      expected_fails[8 * grid_fault_slice + 4 + grid_fault_bank] = 1'b1;
    end
    else if (test_name == "mbist_stuck") begin
      plant_faults_every_slice(expected_fails);
    end
    mbist_run_to_done(expected_fails, start_time);
    check_fails_held(expected_fails);
    if (test_name == "mbist_stuck" && bist_commands == 1)
      bist_result_across_reset(expected_fails);
    mbist_lower_checked($sformatf("BIST command %0d", bist_commands), 0.0);
    clear_faults();
    if (test_name == "mbist" && bist_commands == 1) begin
      wait_cycles(REOPEN_CYCLES + 8);
      bist_level_crossings();
    end
    tap_release();
    wait_cycles(REOPEN_CYCLES + 8);
  endtask

  // RESULT ACROSS rst_n
  // rst_n clears done but not the fail bits that the TAP reads, which are kept
  // until the run level falls. Each step finishes a run with the faults planted
  // again, and rst_n falls lead ns before the rising tck edge that loads
  // Capture-DR, so that the capture comes at the first or the second rising
  // edge after the reset has acted. That capture must give done with the run's
  // own fail bits or done 0 with zeros, and a later one done 0 with zeros.
  task automatic bist_result_across_reset(logic [63:0] expected_fails);
    bit          done;
    logic [63:0] fails;
    real         lead;
    real         start_time;

    plant_faults();
    for (int step = 0; step < 8; step++) begin
      lead = (step + 0.37) * (2.0 * tck_period_ns + 6.0 * period_ns) / 8.0;
      if (step > 0) begin
        mbist_lower_checked("rst_n after a finished run", 0.0);
        wait_cycles(REOPEN_CYCLES + 8);
        mbist_run_to_done(expected_fails, start_time);
      end
      @(posedge tck);
      fork
        mbist_scan(1'b1, done, fails);
        begin
          #(3.0 * tck_period_ns - lead);
          rst_n = 1'b0;
          #(3 * period_ns);
          rst_n = 1'b1;
        end
      join
      if (done ? fails != expected_fails : fails != 0)
        fail($sformatf("MBIST reads done %0b fail bits %016h with rst_n falling %.1f ns before Capture-DR, the run's fail bits are %016h",
                       done, fails, lead, expected_fails));
      wait_cycles(REOPEN_CYCLES + 8);
      mbist_scan(1'b1, done, fails);
      if (done || fails != 0)
        fail($sformatf("MBIST reads done %0b fail bits %016h after rst_n with the run level high, expected done 0 and zeros",
                       done, fails));
    end
  endtask

  // MBIST LEVEL CROSSINGS
  // rst_n and trst_n alone, in each cycle of the run level's crossing, during a run and
  // after it. None of them may start a run or read as a pass.
  task automatic bist_level_crossings();
    real         start_time;
    real         close_delay;
    real         offset;
    bit          done;
    logic [63:0] fails;

    // calibration: when the ports close after the run level rises, watched
    // from Exit1-DR on because they may close before Update-DR is left
    mbist_scan_to_exit(1'b1, done, fails);
    start_time = $realtime;
    fork
      tap_update();
      begin
        while (s_ready_sample && $realtime - start_time < 200.0) begin
          @(negedge clk);
        end
        close_delay = s_ready_sample ? -1.0 : $realtime - period_ns / 2.0 - start_time;
      end
    join
    if (close_delay < 0.0) begin
      fail("s_axis_tready stayed high after the MBIST run level rose");
      close_delay = 50.0;
    end
    $display("NOTE ports close %.3f ns after the run scan leaves Exit1-DR", close_delay);
    wait_cycles(200);
    mbist_scan(1'b0, done, fails);
    wait_cycles(REOPEN_CYCLES + 8);

    // rst_n in each cycle before the ports close
    for (int k = 0; k < 6; k++) begin
      offset = close_delay - k * period_ns - random_range(1, 999) * period_ns / 1000.0;
      mbist_scan_to_exit(1'b1, done, fails);
      fork
        tap_update();
        begin
          #(offset);
          rst_n = 1'b0;
          #(3 * period_ns);
          rst_n = 1'b1;
        end
      join
      check_ports_open(200, $sformatf("rst_n %0d cycles before the ports close", k));
      check_no_pass($sformatf("rst_n %0d cycles before the ports close", k));
      wait_cycles(REOPEN_CYCLES + 8);
    end

    // trst_n in each cycle before the ports close
    for (int k = 0; k < 6; k++) begin
      offset = close_delay - k * period_ns - random_range(1, 999) * period_ns / 1000.0;
      mbist_scan_to_exit(1'b1, done, fails);
      fork
        tap_update();
        begin
          #(offset);
          pulse_trst_n();
        end
      join
      tap_reset();
      check_idcode($sformatf("trst_n %0d cycles before the ports close", k));
      check_ports_open(200, $sformatf("trst_n %0d cycles before the ports close", k));
      check_no_pass($sformatf("trst_n %0d cycles before the ports close", k));
    end

    // rst_n during a run
    mbist_scan(1'b1, done, fails);
    wait_cycles(1000);
    pulse_rst_n(3, '0);
    check_ports_open(3000, "rst_n during a run");
    check_no_pass("rst_n during a run");
    wait_cycles(REOPEN_CYCLES + 8);

    // trst_n during a run
    mbist_scan(1'b1, done, fails);
    wait_cycles(1000);
    pulse_trst_n();
    tap_reset();
    check_idcode("trst_n during a run");
    check_ports_open(3000, "trst_n during a run");
    check_no_pass("trst_n during a run");

    // rst_n after a run, run level still high
    mbist_run_to_done('0, start_time);
    pulse_rst_n(3, '0);
    check_ports_open(200, "rst_n after a run");
    mbist_scan(1'b1, done, fails);
    if (done || fails != 0)
      fail($sformatf("MBIST reads done %0b fails %016h after rst_n after a run", done, fails));
    mbist_lower_checked("rst_n after a run", 0.0);
    wait_cycles(REOPEN_CYCLES + 8);

    // trst_n after a run
    mbist_run_to_done('0, start_time);
    pulse_trst_n();
    tap_reset();
    check_idcode("trst_n after a run");
    check_ports_open(200, "trst_n after a run");
    check_no_pass("trst_n after a run");
  endtask

  // The next capture comes straight after the Update-DR that withdraws the
  // request, where ready and the counters must already read 0.
  task automatic status_withdraw_checked(real hold_ns);
    logic [127:0] captured;

    shift_dr_to_exit(33, 128'd0, captured);
    rescan_dr(33, 128'd0, captured, hold_ns);
    tap_update();
    if (captured[32:0] != 0)
      fail($sformatf("STATUS reads ready %0b counters %08h in the capture right after the request was withdrawn", captured[0],
                     captured[32:1]));
  endtask

  // op 0x07: error counters through STATUS
  task automatic check_status(logic [31:0] expected_counters);
    logic [127:0] captured;
    int           polls;
    bit           unused;

    idle_stream();
    status_reads++;
    tap_acquire();
    repeat (4)
      tap_step(1'b0, 1'b0, unused);
    select_ir(IR_STATUS);
    shift_dr(33, 128'd1, captured);
    if (captured[32:0] != 0)
      fail($sformatf("STATUS reads %09h before the request", captured[32:0]));
    polls = 0;
    captured = '0;
    while (!captured[0] && polls < 8) begin
      shift_dr(33, 128'd1, captured);
      polls++;
    end
    if (!captured[0])
      fail("STATUS ready did not rise");
    else if (captured[32:1] != expected_counters)
      fail($sformatf("STATUS counters order %0d header %0d tlast %0d type %0d, expected %0d %0d %0d %0d",
                     captured[32:25], captured[24:17], captured[16:9], captured[8:1], expected_counters[31:24],
                     expected_counters[23:16], expected_counters[15:8], expected_counters[7:0]));
    else
      $display("NOTE cycle %0d: STATUS counters %08h as expected", cycle, captured[32:1]);
    status_withdraw_checked(0.0);
    tap_release();
  endtask

  // UPDATE EDGE AND RESETS AT THE SLOW TCK
  // The jtag run drives tck at 80 ns, so half a tck period is 40 clk cycles.
  real error_accept_times[$];

  // Headers of an unknown type, one a cycle from lead_cycles ahead of center,
  // each counted in err_type.
  task automatic error_burst(real center, int lead_cycles, int count);
    int accepted;

    error_accept_times.delete();
    if (center - lead_cycles * period_ns > $realtime)
      #(center - lead_cycles * period_ns - $realtime);
    @(posedge clk);
    #(drive_skew_ns);
    s_axis_tdata = {508'b0, 4'hF};
    s_axis_tuser = 1'b1;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    accepted = 0;
    while (accepted < count) begin
      @(posedge clk);
      if (s_ready_sample) begin
        note_accepted(s_axis_tdata, 1'b1, 1'b1);
        error_accept_times.push_back($realtime);
        accepted++;
      end
    end
    #(drive_skew_ns);
    idle_stream();
  endtask

  task automatic status_read(string situation, output logic [31:0] counters);
    logic [127:0] captured;
    int           polls;

    polls = 0;
    captured = '0;
    while (!captured[0] && polls < 8) begin
      shift_dr(33, 128'd1, captured);
      polls++;
    end
    if (!captured[0])
      fail($sformatf("STATUS ready did not rise (%s)", situation));
    counters = captured[32:1];
  endtask

  // The request is raised by the scan right after the IR scan. An error
  // counted more than COPY_CYCLES after the falling tck edge in its Update-DR
  // must be missing from the snapshot, one counted before the edge present.
  // The bench takes an error as counted within COPY_CYCLES of its beat's
  // acceptance.
  task automatic status_copy_edge(output logic [31:0] snapshot);
    logic [127:0] captured;
    logic [31:0]  base;
    real          update_fall;
    int           must;
    int           may;
    int           counted;

    select_ir(IR_STATUS);
    status_read("counters before the burst", base);
    status_withdraw_checked(0.0);

    shift_dr_to_exit(33, 128'd1, captured);
    update_fall = $realtime + 1.5 * tck_period_ns;
    fork
      tap_update();
      error_burst(update_fall, 30, 90);
    join
    status_read("request during an error burst", snapshot);
    must = 0;
    may = 0;
    foreach (error_accept_times[i]) begin
      if (error_accept_times[i] < update_fall - COPY_CYCLES * period_ns)
        must++;
      if (error_accept_times[i] <= update_fall + COPY_CYCLES * period_ns)
        may++;
    end
    counted = int'(snapshot[7:0]) - int'(base[7:0]);
    if (snapshot[31:8] != base[31:8] || counted < must || counted > may)
      fail($sformatf("STATUS snapshot holds %0d of the burst's errors (counters %08h, before %08h); %0d came more than %0d cycles before the falling tck edge in the request's Update-DR and %0d up to %0d cycles after it",
                     counted, snapshot, base, must, COPY_CYCLES, may, COPY_CYCLES));
    else
      $display("NOTE cycle %0d: STATUS snapshot holds %0d of the burst's errors (%0d to %0d allowed)", cycle, counted, must, may);
  endtask

  task automatic tap_update_timing();
    real          start_time;
    real          lead;
    logic [127:0] captured;
    logic [31:0]  snapshot;
    logic [31:0]  counters;
    bit           done;
    logic [63:0]  fails;

    tap_acquire();
    idle_stream();

    // BIST run ended with tck held low in Update-DR, which the ports must not wait for
    mbist_run_to_done('0, start_time);
    mbist_lower_checked("tck held low in Update-DR", 400.0);
    wait_cycles(REOPEN_CYCLES + 8);

    // STATUS copy edge
    status_copy_edge(snapshot);

    // snapshot held through new errors and rst_n, captured at the first and second
    // rising tck edges after the reset has acted and later
    error_burst(0.0, 0, 5);
    wait_cycles(20);
    shift_dr(33, 128'd1, captured);
    if (captured[32:0] != {snapshot, 1'b1})
      fail($sformatf("STATUS reads ready %0b counters %08h after new errors, expected the held snapshot %08h", captured[0],
                     captured[32:1], snapshot));
    for (int step = 0; step < 8; step++) begin
      lead = (step + 0.37) * (2.0 * tck_period_ns + 6.0 * period_ns) / 8.0;
      @(posedge tck);
      fork
        shift_dr(33, 128'd1, captured);
        begin
          #(3.0 * tck_period_ns - lead);
          rst_n = 1'b0;
          #(3 * period_ns);
          rst_n = 1'b1;
        end
      join
      if (captured[32:0] != {snapshot, 1'b1})
        fail($sformatf("STATUS reads ready %0b counters %08h with rst_n falling %.1f ns before Capture-DR, expected the held snapshot %08h",
                       captured[0], captured[32:1], lead, snapshot));
      wait_cycles(REOPEN_CYCLES + 8);
    end
    status_withdraw_checked(0.0);

    // a new request after the resets finds the counters cleared
    status_read("new request after rst_n", counters);
    if (counters != 0)
      fail($sformatf("STATUS counters %08h in the first snapshot after rst_n", counters));
    status_withdraw_checked(0.0);

    // request raised while rst_n is low, answered once it rises
    idle_stream();
    rst_n = 1'b0;
    shift_dr(33, 128'd1, captured);
    shift_dr(33, 128'd1, captured);
    if (captured[32:0] != 0)
      fail($sformatf("STATUS reads ready %0b counters %08h while rst_n is low", captured[0], captured[32:1]));
    rst_n = 1'b1;
    status_read("request raised while rst_n was low", counters);
    if (counters != 0)
      fail($sformatf("STATUS counters %08h for a request raised while rst_n was low", counters));
    status_withdraw_checked(0.0);
    wait_cycles(REOPEN_CYCLES + 8);

    // request raised during a BIST run, answered once the run level falls
    mbist_scan(1'b1, done, fails);
    wait_cycles(100);
    select_ir(IR_STATUS);
    shift_dr(33, 128'd1, captured);
    shift_dr(33, 128'd1, captured);
    if (captured[32:0] != 0)
      fail($sformatf("STATUS reads ready %0b counters %08h during a BIST run", captured[0], captured[32:1]));
    mbist_lower_checked("STATUS request held", 0.0);
    select_ir(IR_STATUS);
    status_read("request raised during a BIST run", counters);
    if (counters != 0)
      fail($sformatf("STATUS counters %08h for a request raised during a BIST run", counters));
    status_withdraw_checked(0.0);
    tap_release();
    wait_cycles(REOPEN_CYCLES + 8);
  endtask

  // JTAG TRAFFIC
  // Runs beside the streams in the jtag run; trst_n alone must change nothing there.
  task automatic jtag_traffic();
    logic [3:0] unknown_codes[4];
    int         round;
    bit         unused;

    unknown_codes = '{4'b0000, 4'b0101, 4'b1010, 4'b1110};
    round = 0;
    while (!playback_done) begin
      wait_cycles(random_range(100, 1000));
      if (playback_done)
        break;
      tap_acquire();
      tap_reset();
      check_idcode("Test-Logic-Reset");
      check_bypass(IR_BYPASS);
      check_bypass(unknown_codes[round % 4]);
      check_idcode("bypass scans");
      pulse_trst_n();
      tap_needs_reset = 0;
      tap_step(1'b0, 1'b0, unused);
      check_idcode("trst_n alone");
      tap_release();
      round++;
    end
    $display("NOTE %0d rounds of TAP traffic with trst_n beside the streams", round);
  endtask

  // Both resets together, then a readout offered in the first cycle after: no tile is valid,
  // so every cell reads 0.
  task automatic both_resets_and_readout();
    tap_acquire();
    idle_stream();
    @(posedge clk);
    #(random_range(1, 999) * period_ns / 1000.0);
    rst_n = 1'b0;
    pulse_trst_n();
    rst_n = 1'b1;
    @(posedge clk);
    #(drive_skew_ns);
    send_beat({508'b0, 4'd3}, 1'b1, 1'b1);
    wait_readouts();
    tap_reset();
    check_idcode("rst_n and trst_n together");
    check_no_pass("rst_n and trst_n together");
    tap_release();
    check_ports_open(200, "rst_n and trst_n together");
  endtask

  // TEST-MODE RESET
  // With test_mode high, rst_n bypasses the synchronizer, so the ports close at
  // the first clk edge after it falls. test_mode falls while rst_n is still low,
  // so the reset ends through the synchronizer as usual. A readout then shows
  // that every tile was cleared.
  task automatic test_mode_reset();
    idle_stream();
    wait_cycles(8);
    test_mode = 1'b1;
    rst_n = 1'b0;
    wait_cycles(2);
    if (s_ready_sample)
      fail("s_axis_tready still high one clk edge after rst_n fell with test_mode high");
    wait_cycles(8);
    test_mode = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(REOPEN_CYCLES + 8);
    send_beat({508'b0, 4'd3}, 1'b1, 1'b1);
    wait_readouts();
  endtask

  // FRAME TIMING
  task automatic report_frame_cycles();
    int unsigned worst;
    int          intervals;
    real         start_time;
    real         end_time;

    worst = 0;
    intervals = 0;
    start_time = 0.0;
    end_time = 0.0;
    for (int i = 1; i < pose_cycles.size(); i++) begin
      if (pose_segments[i] == pose_segments[i - 1]) begin
        if (intervals == 0)
          start_time = pose_times[i - 1];
        end_time = pose_times[i];
        intervals++;
        $display("NOTE frame %0d to %0d: %0d cycles", i - 1, i, pose_cycles[i] - pose_cycles[i - 1]);
        if (pose_cycles[i] - pose_cycles[i - 1] > worst)
          worst = pose_cycles[i] - pose_cycles[i - 1];
      end
    end
    if (intervals == 0) begin
      fail("no two consecutive frames with the stream never idle, so frame_cycles is not measured");
    end
    else begin
      $display("FIGURE frame_cycles %0d", worst);
      $display("FIGURE virus_start_ns %0d", int'(start_time));
      $display("FIGURE virus_end_ns %0d", int'(end_time));
    end
  endtask

  // CASE FILES
  task automatic load_case();
    string command_path;
    string expected_path;

    command_path = {"tests/cases/", test_name, ".cmd"};
    expected_path = {"tests/cases/", test_name, ".exp"};

    for (int i = 0; i < COMMAND_DEPTH; i++)
      commands[i] = {8'hFF, 632'b0};
    for (int i = 0; i < EXPECTED_DEPTH; i++)
      expected[i] = {1'b1, 128'b0};
    $readmemh(command_path, commands);
    $readmemh(expected_path, expected);

    expected_count = 0;
    while (expected_count < EXPECTED_DEPTH && !expected[expected_count][128])
      expected_count++;
    if (expected_count == EXPECTED_DEPTH)
      fail("expected file fills the bench's table");
    if (expected_count % READOUT_BEATS != 0)
      fail($sformatf("expected file has %0d beats, not a whole number of readouts", expected_count));
    if (commands[0][639:632] == 8'hFF)
      fail({command_path, " is missing or empty"});
    $display("NOTE %s: %0d readouts expected", test_name, expected_count / READOUT_BEATS);
  endtask

  // COMMAND PLAYER
  task automatic play_case();
    logic [639:0] command;
    logic [7:0]   op;
    logic [119:0] arguments;
    int           index;

    index = 0;
    forever begin
      if (index >= COMMAND_DEPTH) begin
        fail("command file has no end of case");
        break;
      end
      command = commands[index];
      command_index = index;
      command_beats = 0;
      op = command[639:632];
      arguments = command[631:512];
      index++;
      case (op)
        8'h00: break;
        8'h01: send_beat(command[511:0], 1'b1, arguments[0]);
        8'h02: send_payload(arguments);
        8'h03: begin
          idle_stream();
          wait_cycles(arguments[31:0]);
        end
        8'h04: pulse_rst_n(32'(arguments[15:0]), commands[index]);
        8'h05: wait_readouts();
        8'h06: run_bist_command();
        8'h07: check_status(arguments[31:0]);
        8'hFF: begin
          fail($sformatf("command file ends at line %0d without end of case", index));
          break;
        end
        default: begin
          fail($sformatf("command %0d has unknown op %02h", index - 1, op));
          break;
        end
      endcase
    end
    wait_readouts();
  endtask

  // TAP TRAFFIC PROCESS
  bit traffic_start = 0;
  bit traffic_done = 0;

  initial begin
    wait (traffic_start);
    if (test_name == "jtag")
      jtag_traffic();
    traffic_done = 1;
  end

  // MAIN
  initial begin
    int seed;

    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("window_fault_slice=%d", window_fault_slice));
    void'($value$plusargs("window_fault_bank=%d", window_fault_bank));
    void'($value$plusargs("grid_fault_slice=%d", grid_fault_slice));
    void'($value$plusargs("grid_fault_bank=%d", grid_fault_bank));
    if (test_name == "workload")
      gap_pct = 0;
    if (test_name == "mbist_stuck" && window_fault_slice == grid_fault_slice)
      fail("the stuck-at run needs the two faults in different slices");

    load_case();
    wait (settings_ready);

    // power-up reset, both domains
    #(25.0);
    check_grid_models();
    trst_n = 1'b1;
    wait_cycles(8);
    timing_checks_on = 1;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(REOPEN_CYCLES + 8);

    traffic_start = 1;
    play_case();
    playback_done = 1;
    wait (traffic_done);

    // nothing more may arrive
    idle_stream();
    wait_cycles(200);
    if (readout_beat != 0)
      fail($sformatf("readout %0d stopped after %0d beats", readout_ordinal, readout_beat));
    if (expected_base != expected_count)
      fail($sformatf("received %0d of the %0d expected readout beats", expected_base, expected_count));

    // run-specific checks
    if (test_name == "workload")
      report_frame_cycles();
    if ((test_name == "mbist" || test_name == "mbist_stuck") && bist_commands == 0)
      fail("the case runs no memory BIST");
    if (test_name == "malformed" && status_reads == 0)
      fail("the case reads no STATUS counters");
    if (test_name == "jtag")
      both_resets_and_readout();
    if (test_name == "jtag")
      tap_update_timing();
    if (test_name == "reset_group")
      test_mode_reset();

    $display("NOTE %0d readouts checked, %0d beats of cut readouts dropped", readouts_completed, beats_dropped);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
