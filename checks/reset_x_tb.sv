`timescale 1ns/1ps

module reset_x_tb;

  localparam int SLICES = 6;
  localparam int CHAINS = 4 * SLICES + 4;
  localparam int REPORTED = 10;

  // IDLE INPUTS
  // Both streams idle with the sink ready, JTAG with tck stopped and tms high,
  // function mode. rst_n is low for +reset_cycles rising edges of clk (3
  // unless given) and trst_n for 20 ns. Both start X and fall at 100 ps, an
  // edge that asynchronous resets see, which a value set at time 0 is not.
  logic               clk = 1'b0;
  logic               rst_n;
  logic [511:0]       s_axis_tdata = '0;
  logic               s_axis_tuser = 1'b0;
  logic               s_axis_tvalid = 1'b0;
  logic               s_axis_tlast = 1'b0;
  wire                s_axis_tready;
  wire  [127:0]       m_axis_tdata;
  wire                m_axis_tvalid;
  wire                m_axis_tlast;
  logic               m_axis_tready = 1'b1;
  logic               tck = 1'b0;
  logic               tms = 1'b1;
  logic               tdi = 1'b0;
  wire                tdo;
  logic               trst_n;
  logic               scan_en = 1'b0;
  logic               test_mode = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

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
    .scan_out      (scan_out));

  always #0.5 clk = !clk;

  initial begin
    #0.1 trst_n = 1'b0;
    #20 trst_n = 1'b1;
  end

  // CONTROL OUTPUTS
  // scan_out is left out: in function mode it shows the last flop of each
  // chain, which may hold X like any datapath flop. m_axis_tdata must be
  // known only while m_axis_tvalid is high.
  wire [3:0] controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, tdo};

  initial begin
    int reset_cycles;
    int check_cycles;
    int unknown_cycles;
    int reported;
    logic [3:0] at_start;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 3;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 2000;

    #0.1 rst_n = reset_cycles == 0;

    // The outputs must start unknown, or the run is not four-state
    #0.15 at_start = controls;
    $display("RESET-X before reset: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b tdo %b",
             at_start[3], at_start[2], at_start[1], at_start[0]);

    // RESET
    if (reset_cycles > 0) begin
      repeat (reset_cycles) @(posedge clk);
      @(negedge clk);
      #0.25 rst_n = 1'b1;
      $display("RESET-X rst_n released at %0t ps after %0d rising edges of clk", $realtime * 1000, reset_cycles);
    end else
      $display("RESET-X rst_n never asserted");

    // CHECK
    unknown_cycles = 0;
    reported = 0;
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge clk);
      if ($isunknown(controls) || (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))) begin
        unknown_cycles++;
        if (reported < REPORTED) begin
          $display("RESET-X cycle %0d after release: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b tdo %b",
                   cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, tdo);
          reported++;
        end
      end
    end

    $display("RESET-X after %0d cycles: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b tdo %b",
             check_cycles, s_axis_tready, m_axis_tvalid, m_axis_tlast, tdo);
    $display("RESET-X %0d of %0d cycles with an unknown control output", unknown_cycles, check_cycles);
    if (!$isunknown(at_start))
      $display("RESET-X FAIL control outputs known before reset, so the simulation is not four-state");
    else if (unknown_cycles != 0)
      $display("RESET-X FAIL");
    else
      $display("RESET-X PASS");
    $finish;
  end

endmodule
