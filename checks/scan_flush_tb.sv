`timescale 1ns/1ps

module scan_flush_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 64;
  localparam int REPORTED = 10;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift at 100 MHz with scan_en and test_mode held high in the wrapper
  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out));

  // CHAIN TABLE
  // One word a chain, written by the tracer: length in bits [31:1], parity of
  // the inversions along the chain in bit 0.
  logic [31:0]       chain_table [CHAINS];
  logic [CYCLES-1:0] stream [CHAINS];
  logic [31:0]       state [CHAINS];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  int                unknowns [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    string table_file;
    int    length;
    int    total_compared;
    int    total_mismatches;
    int    total_unknowns;
    int    reported;
    logic  expected;
    logic  parity;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FLUSH FAIL no +chains table");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++)
      chain_table[k] = 'x;
    $readmemh(table_file, chain_table);
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(chain_table[k])) begin
        $display("SCAN FLUSH FAIL chain %0d missing from %s", k, table_file);
        $finish;
      end
      state[k] = 32'h9e3779b9 ^ (32'(k + 1) * 32'h85ebca6b);
      compared[k] = 0;
      mismatches[k] = 0;
      unknowns[k] = 0;
    end

    // SHIFT
    // scan_out is sampled and scan_in changed while clk is low. A bit driven
    // in cycle c reaches scan_out of a chain of length L in cycle c + L.
    reported = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #2.5;
      for (int k = 0; k < CHAINS; k++) begin
        length = int'(chain_table[k] >> 1);
        parity = chain_table[k][0];
        if (cycle >= length) begin
          expected = stream[k][cycle-length] ^ parity;
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if ($isunknown(scan_out[k]))
              unknowns[k]++;
            if (reported < REPORTED) begin
              $display("SCAN FLUSH mismatch chain %0d cycle %0d: scan_out %b, expected %b (bit driven in cycle %0d)",
                       k, cycle, scan_out[k], expected, cycle - length);
              reported++;
            end
          end
        end
        state[k] = xorshift(state[k]);
        stream[k][cycle] = state[k][0];
        scan_in[k] = state[k][0];
      end
      #2.5 clk = 1'b1;
      #5.0 clk = 1'b0;
    end

    // RESULT
    total_compared = 0;
    total_mismatches = 0;
    total_unknowns = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN FLUSH chain %0d: %0d bits compared, %0d mismatches, %0d unknown",
               k, compared[k], mismatches[k], unknowns[k]);
      total_compared += compared[k];
      total_mismatches += mismatches[k];
      total_unknowns += unknowns[k];
    end
    $display("SCAN FLUSH %0d cycles, %0d bits compared, %0d mismatches, %0d unknown",
             CYCLES, total_compared, total_mismatches, total_unknowns);
    if (total_mismatches == 0 && total_compared > 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
    $finish;
  end

endmodule
