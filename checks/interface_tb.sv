module interface_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rga_tb_pkg::*;

  parameter int SLICES = 6;

  localparam real PERIOD_NS = 1.0;
  localparam real DRIVE_SKEW_NS = 0.25;
  localparam real SCRIPT_SKEW_NS = 0.125;
  localparam real TCK_HALF_NS = 10.0;
  localparam real TCK_PHASE_NS = 3.7;                  // never on a clk edge
  localparam int  WAIT_LIMIT = 100000;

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

  rga_top #(.SLICES(SLICES)) dut (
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
    .scan_out      (scan_out));

  // CLOCKS
  // cycle is the number of the last rising clk edge
  int unsigned cycle = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      cycle++;
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    #(TCK_PHASE_NS);
    forever begin
      tck = 1'b1;
      #(TCK_HALF_NS);
      tck = 1'b0;
      #(TCK_HALF_NS);
    end
  end

  // EVENTS
  typedef struct {
    string       name;
    int unsigned at;
  } event_t;

  event_t events[$];
  bit     trace = $test$plusargs("trace");

  function automatic void note(string name, int unsigned at);
    event_t item;

    item.name = name;
    item.at = at;
    events.push_back(item);
    if (trace)
      $display("EVENT %s %0d", name, at);
  endfunction

  function automatic void fail(string message);
    $display("MEASURE FAIL %s", message);
    $fatal(1, "MEASURE FAIL");
  endfunction

  // An expression is NAME (its first occurrence), NAME#N (its Nth), NAME>REF
  // (its first at or after REF) or NAME<REF (its last at or before REF).
  function automatic bit resolve(string expression, output int unsigned at);
    string       kind;
    int unsigned reference;
    int          wanted;
    int          seen;
    bit          found;

    at = 0;
    for (int i = 0; i < expression.len(); i++) begin
      if (expression[i] == ">" || expression[i] == "<") begin
        kind = expression.substr(0, i - 1);
        if (!resolve(expression.substr(i + 1, expression.len() - 1), reference))
          return 0;
        found = 0;
        foreach (events[j]) begin
          if (events[j].name != kind)
            continue;
          if (expression[i] == ">" && events[j].at >= reference) begin
            at = events[j].at;
            return 1;
          end
          if (expression[i] == "<" && events[j].at <= reference) begin
            at = events[j].at;
            found = 1;
          end
        end
        return found;
      end
    end
    kind = expression;
    wanted = 1;
    for (int i = 0; i < expression.len(); i++) begin
      if (expression[i] == "#") begin
        kind = expression.substr(0, i - 1);
        wanted = expression.substr(i + 1, expression.len() - 1).atoi();
      end
    end
    seen = 0;
    foreach (events[j]) begin
      if (events[j].name == kind) begin
        seen++;
        if (seen == wanted) begin
          at = events[j].at;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic int count_events(string name);
    int count;

    count = 0;
    foreach (events[j])
      if (events[j].name == name)
        count++;
    return count;
  endfunction

  // STREAM
  typedef struct {
    logic [511:0] data;
    bit           user;
    bit           last;
    string        label;
    bit           first;
    bit           final_beat;
  } beat_t;

  beat_t       stream[$];
  int unsigned readout_beats[$];
  int unsigned beats_now = 0;

  function automatic void push_beat(logic [511:0] data, bit user, bit last, string label, bit first, bit final_beat);
    beat_t beat;

    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.label = label;
    beat.first = first;
    beat.final_beat = final_beat;
    stream.push_back(beat);
  endfunction

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    forever begin
      @(posedge clk);
      #(DRIVE_SKEW_NS);
      if (stream.size() > 0) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = stream[0].data;
        s_axis_tuser = stream[0].user;
        s_axis_tlast = stream[0].last;
      end
      else begin
        s_axis_tvalid = 1'b0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
      end
    end
  end

  // MONITORS
  // Values are sampled as the edge sees them, before the design's flops change.
  bit ready_seen = 0;
  bit valid_seen = 0;
  bit mbist_run_seen = 0;
  bit status_ready_seen = 0;
  int seed_words = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready && stream.size() > 0) begin
      if (stream[0].first)
        note(stream[0].label, cycle);
      if (stream[0].final_beat)
        note({stream[0].label, ".end"}, cycle);
      void'(stream.pop_front());
    end

    if (s_axis_tready != ready_seen)
      note(s_axis_tready ? "ready_rise" : "ready_fall", cycle);
    ready_seen = s_axis_tready;
    if (m_axis_tvalid != valid_seen)
      note(m_axis_tvalid ? "valid_rise" : "valid_fall", cycle);
    valid_seen = m_axis_tvalid;

    if (m_axis_tvalid && m_axis_tready) begin
      if (beats_now == 0)
        note("beat_first", cycle);
      beats_now++;
      if (m_axis_tlast) begin
        note("beat_last", cycle);
        readout_beats.push_back(beats_now);
        beats_now = 0;
      end
    end
    if (dut.rst && beats_now > 0) begin
      note("readout_cut", cycle);
      readout_beats.push_back(beats_now);
      beats_now = 0;
    end

    // a slice takes its six context words in consecutive cycles
    if (dut.rst)
      seed_words = 0;
    else if (dut.seed_valid[SLICES-1]) begin
      seed_words++;
      if (seed_words % 6 == 0)
        note("contexts", cycle);
    end
    if (dut.beat_abort != '0)
      note("abort", cycle);
    if (dut.window_credit[0])
      note("credit0", cycle);
    if (dut.read_start)
      note("read_start", cycle);

    if (dut.mbist_run != mbist_run_seen)
      note(dut.mbist_run ? "bist_rise" : "bist_fall", cycle);
    mbist_run_seen = dut.mbist_run;

    // the snapshot is taken at the edge before the one that first sees ready
    if (dut.status_ready != status_ready_seen)
      note(dut.status_ready ? "status_copy" : "status_clear", cycle - 1);
    status_ready_seen = dut.status_ready;
  end

  always @(dut.mbist_run_level)
    note(dut.mbist_run_level ? "run_rise" : "run_fall", cycle);

  always @(dut.status_request)
    note(dut.status_request ? "request_rise" : "request_fall", cycle);

  // TAP
  typedef enum {ARM_NONE, ARM_FALL_AT_CAPTURE, ARM_RISE_AT_UPDATE} arm_t;

  arm_t  armed = ARM_NONE;
  real   arm_offset_ns = 0.0;
  string arm_label = "";

  task automatic tap_step(bit mode, bit data, output bit sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_idle();
    bit sampled;

    tap_step(1'b0, 1'b0, sampled);
  endtask

  task automatic rst_n_edge(bit level, real delay_ns, string label);
    #(delay_ns);
    rst_n = level;
    note(level ? "rst_rise" : "rst_fall", cycle);
    if (label != "")
      note({label, level ? ".rise" : ".fall"}, cycle);
  endtask

  // From Run-Test/Idle through Update-DR back to Run-Test/Idle
  task automatic scan_dr(int length, logic [127:0] value, output logic [127:0] captured);
    bit    sampled;
    real   offset;
    string label;

    offset = arm_offset_ns;
    label = arm_label;
    captured = '0;
    tap_idle();
    if (armed == ARM_FALL_AT_CAPTURE)
      fork
        begin
          rst_n_edge(1'b0, 6.0 * TCK_HALF_NS + offset, label);
          rst_n_edge(1'b1, 5.0 * PERIOD_NS, label);
        end
      join_none
    tap_step(1'b1, 1'b0, sampled);                    // Select-DR-Scan
    tap_step(1'b0, 1'b0, sampled);                    // Capture-DR
    tap_step(1'b0, 1'b0, sampled);                    // Shift-DR
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], sampled);
      captured[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);                    // Update-DR
    if (armed == ARM_RISE_AT_UPDATE)
      fork
        rst_n_edge(1'b1, TCK_HALF_NS + offset, label);
      join_none
    armed = ARM_NONE;
    tap_idle();
  endtask

  task automatic scan_ir(logic [3:0] code);
    bit sampled;

    tap_step(1'b1, 1'b0, sampled);                    // Select-DR-Scan
    tap_step(1'b1, 1'b0, sampled);                    // Select-IR-Scan
    tap_step(1'b0, 1'b0, sampled);                    // Capture-IR
    tap_step(1'b0, 1'b0, sampled);                    // Shift-IR
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], sampled);
    tap_step(1'b1, 1'b0, sampled);                    // Update-IR
    tap_idle();
  endtask

  always @(negedge tck)
    if (dut.u_tap.state == 4'h5)
      note("update", cycle);

  // SCRIPT
  task automatic at_script_point();
    @(posedge clk);
    #(SCRIPT_SKEW_NS);
  endtask

  task automatic wait_event(string expression);
    int unsigned at;
    int          waited;

    waited = 0;
    while (!resolve(expression, at)) begin
      at_script_point();
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("no %s within %0d cycles", expression, WAIT_LIMIT));
    end
  endtask

  function automatic logic [511:0] pose_header();
    logic [511:0] data;

    data = '0;
    data[3:0] = 4'd1;
    data[8] = 1'b1;                                   // seed frame
    data[18:16] = 3'd2;
    data[63:32] = 32'h0040_0000;
    data[95:64] = 32'hFF80_0000;
    data[111:96] = 16'h7FFF;
    data[127:112] = 16'h0000;
    data[143:128] = 16'h0200;
    data[159:144] = 16'h1000;
    return data;
  endfunction

  initial begin
    string        path;
    string        line;
    string        word [6];
    int           file;
    int           count;
    int           line_number;
    logic [511:0] data;
    logic [127:0] captured;
    int           beats;
    int unsigned  first_at;
    int unsigned  second_at;
    bit           found;
    bit           ended;

    ended = 0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("case=%s", path))
      fail("no +case=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot read %s", path));

    repeat (10)
      at_script_point();
    trst_n = 1'b1;
    rst_n = 1'b1;
    tap_idle();
    repeat (100)
      at_script_point();
    events.delete();
    note("start", cycle);

    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      foreach (word[i])
        word[i] = "";
      // $sscanf counts a line shorter than its format as input failure
      void'($sscanf(line, "%s %s %s %s %s %s", word[0], word[1], word[2], word[3], word[4], word[5]));
      if (word[0] == "" || word[0][0] == "#")
        continue;

      case (word[0])

        // stream packets, offered back to back
        "pose": begin
          push_beat(pose_header(), 1'b1, 1'b1, word[1], 1'b1, 1'b1);
        end
        "readout": begin
          data = '0;
          data[3:0] = 4'd3;
          push_beat(data, 1'b1, 1'b1, word[1], 1'b1, 1'b1);
        end
        "header": begin
          data = '0;
          data[3:0] = 4'(word[2].atoi());
          push_beat(data, 1'b1, 1'b1, word[1], 1'b1, 1'b1);
        end
        "group": begin
          beats = (word[3] == "full") ? 32 * SLICES : word[3].atoi();
          data = '0;
          data[3:0] = 4'd2;
          data[12:8] = 5'(word[2].atoi());
          push_beat(data, 1'b1, beats == 0 && word[4] == "tlast", word[1], 1'b1, beats == 0);
          for (int b = 0; b < beats; b++) begin
            data = {16{32'h0100_0040 + 32'(b)}};
            push_beat(data, 1'b0, b == beats - 1 && word[4] == "tlast", word[1], 1'b0, b == beats - 1);
          end
        end

        // sink, time and resets
        "sink": m_axis_tready = word[1].atoi() != 0;
        "cycles": repeat (word[1].atoi()) at_script_point();
        "taken": wait_event({word[1], ".end"});
        "wait": wait_event(word[1]);
        "drained": begin
          count = 0;
          while (stream.size() > 0) begin
            at_script_point();
            count++;
            if (count > WAIT_LIMIT)
              fail("stream not drained");
          end
        end
        "readouts": begin
          count = 0;
          while (readout_beats.size() < word[1].atoi()) begin
            at_script_point();
            count++;
            if (count > WAIT_LIMIT)
              fail($sformatf("%0d readouts not ended", word[1].atoi()));
          end
        end
        "mark": note(word[1], cycle);
        "rst_n": begin
          at_script_point();
          rst_n_edge(1'b0, word[2].atoreal() * PERIOD_NS - SCRIPT_SKEW_NS, word[3]);
          rst_n_edge(1'b1, word[1].atoi() * PERIOD_NS, word[3]);
        end
        "rst_low": begin
          at_script_point();
          rst_n_edge(1'b0, word[1].atoreal() * PERIOD_NS - SCRIPT_SKEW_NS, word[2]);
        end
        "rst_high": begin
          at_script_point();
          rst_n_edge(1'b1, word[1].atoreal() * PERIOD_NS - SCRIPT_SKEW_NS, word[2]);
        end
        "fault": begin
          rga_tb_pkg::stuck_fault_t fault;

          fault.slice_part = word[1];
          fault.bank_part = word[2];
          fault.address = word[3].atoi();
          fault.bit_index = word[4].atoi();
          fault.value = word[5].atoi() != 0;
          rga_tb_pkg::stuck_faults.push_back(fault);
          rga_tb_pkg::fault_generation++;
        end

        // TAP
        "trst": begin
          @(negedge tck);
          #(1.0);
          trst_n = 1'b0;
          #(20.0);
          trst_n = 1'b1;
          tap_idle();
        end
        "tlr": begin
          repeat (5) begin
            bit sampled;

            tap_step(1'b1, 1'b0, sampled);
          end
          tap_idle();
        end
        "ir": scan_ir(4'(word[1].atobin()));
        "arm": begin
          armed = (word[1] == "fall_at_capture") ? ARM_FALL_AT_CAPTURE : ARM_RISE_AT_UPDATE;
          arm_offset_ns = word[2].atoreal();
          arm_label = word[3];
        end
        "dr": begin
          scan_dr(word[2].atoi(), 128'(word[3].atoi()), captured);
          $display("CAPTURE %s %0d %h", word[1], captured[0], captured >> 1);
        end

        // figures
        // a figure waits for events still to come
        "figure": begin
          wait_event(word[2]);
          wait_event(word[3]);
          void'(resolve(word[2], first_at));
          void'(resolve(word[3], second_at));
          $display("FIGURE %s %0d", word[1], int'(second_at) - int'(first_at));
        end
        "exists": begin
          found = resolve(word[2], first_at);
          $display("FIGURE %s %0d", word[1], found);
        end
        "count": $display("FIGURE %s %0d", word[1], count_events(word[2]));
        "lengths": begin
          foreach (readout_beats[i])
            $display("FIGURE %s.%0d %0d", word[1], i + 1, readout_beats[i]);
        end
        "end": ended = 1;
        default: fail($sformatf("line %0d: unknown command %s", line_number, word[0]));
      endcase
      if (ended)
        break;
    end
    if (!ended)
      fail("case file has no end");
    $display("MEASURE DONE");
    $finish;
  end

endmodule
