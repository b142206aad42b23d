module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  string       instance_path;
  int unsigned generation_seen;
  int          fault_index;

  // RANDOM START
  initial begin
    instance_path = $sformatf("%m");
    generation_seen = 0;
    fault_index = -1;
    for (int i = 0; i < 128; i++)
      memory[i] = {$urandom, $urandom};
    rdata_out = {$urandom, $urandom};
  end

  // STUCK BIT
  function automatic logic [63:0] with_fault(logic [63:0] word, logic [6:0] address);
    logic [63:0] result;

    result = word;
    if (generation_seen != rga_tb_pkg::fault_generation) begin
      generation_seen = rga_tb_pkg::fault_generation;
      fault_index = rga_tb_pkg::fault_for_instance(instance_path);
    end
    if (fault_index >= 0 && fault_index < rga_tb_pkg::stuck_faults.size()) begin
      if (rga_tb_pkg::stuck_faults[fault_index].address == 32'(address))
        result[rga_tb_pkg::stuck_faults[fault_index].bit_index % 64] = rga_tb_pkg::stuck_faults[fault_index].value;
    end
    return result;
  endfunction

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= with_fault(memory[raddr_in], raddr_in);
  end

endmodule
