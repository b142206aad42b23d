// IEEE 1149.1 test access port with IDCODE, BYPASS, MBIST and STATUS.
module rga_tap (
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  output logic        mbist_run_level,
  input  logic        mbist_done_level,
  input  logic [63:0] mbist_fail,
  output logic        status_request,
  input  logic        status_ready_level,
  input  logic [31:0] status_counters
);

  localparam logic [3:0]  INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0]  INSTRUCTION_MBIST = 4'b1000;
  localparam logic [3:0]  INSTRUCTION_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h1B0B1001;         // version 1, part 0xB0B1

  // Controller states in the encoding that IEEE 1149.1 lists
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [64:0] data_shift;
  logic [64:0] data_capture;
  logic [64:0] data_shifted;
  logic        done_synchronized;
  logic        ready_synchronized;

  // CLK DOMAIN LEVELS
  rga_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (tck),
    .async_in ({status_ready_level, mbist_done_level}),
    .sync_out ({ready_synchronized, done_synchronized})
  );

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      instruction_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  // The update registers latch on the falling edge in Update-IR and
  // Update-DR, as IEEE 1149.1 asks.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= INSTRUCTION_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= INSTRUCTION_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // DATA REGISTERS
  // The fail bits and the counter snapshot come from clk flops. The clk side
  // changes them only once the TAP's own level has fallen, and the synchronized
  // done or ready level counts only while that level is high.
  logic mbist_valid;
  logic status_valid;

  assign mbist_valid = mbist_run_level && done_synchronized;
  assign status_valid = status_request && ready_synchronized;

  always_comb begin
    case (instruction)
      INSTRUCTION_IDCODE: data_capture = {33'b0, IDCODE};
      INSTRUCTION_MBIST:  data_capture = {mbist_valid ? mbist_fail : 64'b0, mbist_valid};
      INSTRUCTION_STATUS: data_capture = {32'b0, status_valid ? status_counters : 32'b0, status_valid};
      default:            data_capture = 65'b0;          // BYPASS and unknown codes
    endcase
  end

  // One shift register serves every instruction, with tdi entering at its length
  always_comb begin
    data_shifted = {1'b0, data_shift[64:1]};
    case (instruction)
      INSTRUCTION_IDCODE: data_shifted[31] = tdi;
      INSTRUCTION_MBIST:  data_shifted[64] = tdi;
      INSTRUCTION_STATUS: data_shifted[32] = tdi;
      default:            data_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR)
      data_shift <= data_capture;
    else if (state == SHIFT_DR)
      data_shift <= data_shifted;
  end

  // RUN LEVEL AND STATUS REQUEST
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run_level <= 1'b0;
      status_request <= 1'b0;
    end
    else if (state == TEST_LOGIC_RESET) begin
      mbist_run_level <= 1'b0;
      status_request <= 1'b0;
    end
    else if (state == UPDATE_DR) begin
      if (instruction == INSTRUCTION_MBIST)
        mbist_run_level <= data_shift[0];
      if (instruction == INSTRUCTION_STATUS)
        status_request <= data_shift[0];
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
