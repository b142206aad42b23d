module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  string        instance_path;
  int unsigned  generation_seen;
  int           fault_index;

  // RANDOM START
  initial begin
    instance_path = $sformatf("%m");
    rga_tb_pkg::note_grid_model(instance_path);
    generation_seen = 0;
    fault_index = -1;
    for (int i = 0; i < 256; i++)
      memory[i] = {$urandom, $urandom, $urandom, $urandom};
    rd_out = {$urandom, $urandom, $urandom, $urandom};
  end

  // STUCK BIT
  function automatic logic [127:0] with_fault(logic [127:0] word, logic [7:0] address);
    logic [127:0] result;

    result = word;
    if (generation_seen != rga_tb_pkg::fault_generation) begin
      generation_seen = rga_tb_pkg::fault_generation;
      fault_index = rga_tb_pkg::fault_for_instance(instance_path);
    end
    if (fault_index >= 0 && fault_index < rga_tb_pkg::stuck_faults.size()) begin
      if (rga_tb_pkg::stuck_faults[fault_index].address == 32'(address))
        result[rga_tb_pkg::stuck_faults[fault_index].bit_index % 128] = rga_tb_pkg::stuck_faults[fault_index].value;
    end
    return result;
  endfunction

  // PORT
  // A write replaces the whole word and leaves rd_out as it was.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rga_tb_pkg::note_grid_write(instance_path, addr_in);
    end
    else if (ce_in)
      rd_out <= with_fault(memory[addr_in], addr_in);
  end

endmodule
