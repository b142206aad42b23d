// March C- engine that tests the slice's eight macros in parallel.
module rga_mbist (
  input  logic              clk,
  input  logic              rst,

  // RUN PINS
  input  logic              mbist_run,
  output logic              mbist_done,
  output logic [7:0]        mbist_fail,       // window banks 0 to 3, then grid banks 0 to 3

  // MACRO ACCESS
  output logic              bist_select,
  output logic [7:0]        bist_address,
  output logic              bist_write_value,
  output logic              window_write_enable,
  output logic              window_read_enable,
  output logic              grid_enable,
  output logic              grid_write_enable,
  input  logic [3:0][63:0]  window_read_data,
  input  logic [3:0][127:0] grid_read_data);

  // RUN LEVEL
  // Both registers reset to 1, so a level that is already high when reset ends
  // starts nothing.
  logic run_level;
  logic run_reference;
  logic start;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_level <= 1'b1;
      run_reference <= 1'b1;
    end else begin
      run_level <= mbist_run;
      run_reference <= run_level;
    end
  end

  assign start = run_level && !run_reference;
  assign bist_select = run_level;

  // MARCH SEQUENCE
  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  // The window banks take part while the address is below 128.
  logic       running;
  logic       finishing;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic       two_operations;
  logic       descending;
  logic       expected;
  logic       reading;
  logic       writing;
  logic       step_done;
  logic       last_address;

  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign expected = (element == 3'd2) || (element == 3'd4);
  assign reading = (element != 3'd0) && !phase;
  assign writing = (element == 3'd0) || phase;
  assign step_done = !two_operations || phase;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  always_ff @(posedge clk) begin
    if (rst || !run_level) begin
      running <= 1'b0;
      finishing <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      finishing <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else begin
      finishing <= running && step_done && last_address && (element == 3'd5);
      if (running) begin
        phase <= !step_done;
        if (step_done) begin
          if (!last_address) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (element == 3'd5) begin
            running <= 1'b0;
          end else begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
          end
        end
      end
    end
  end

  assign bist_address = address;
  assign bist_write_value = element == 3'd0 ? 1'b0 : !expected;
  assign window_write_enable = running && writing && !address[7];
  assign window_read_enable = running && reading && !address[7];
  assign grid_enable = running;
  assign grid_write_enable = running && writing;

  // COMPARE
  logic check;
  logic check_window;
  logic check_expected;

  always_ff @(posedge clk) begin
    if (rst || !run_level) begin
      check <= 1'b0;
    end else begin
      check <= running && reading;
    end
  end

  always_ff @(posedge clk) begin
    check_window <= !address[7];
    check_expected <= expected;
  end

  always_ff @(posedge clk) begin
    if (rst || !run_level) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else if (start) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      if (finishing) begin
        mbist_done <= 1'b1;
      end
      if (check) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (check_window && (window_read_data[bank] != {64{check_expected}})) begin
            mbist_fail[bank] <= 1'b1;
          end
          if (grid_read_data[bank] != {128{check_expected}}) begin
            mbist_fail[4 + bank] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
