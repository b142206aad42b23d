package rga_tb_pkg;

  // STUCK-AT FAULTS
  // The memory models cannot name the bench's modules, so the bench plants faults
  // here and bumps fault_generation; each model rereads the list when it changes.
  typedef struct {
    string       slice_part;     // e.g. "g_slice[5]"
    string       bank_part;      // e.g. "u_window_bank2"
    int unsigned address;
    int unsigned bit_index;
    bit          value;
  } stuck_fault_t;

  stuck_fault_t stuck_faults[$];
  int unsigned  fault_generation = 0;

  function automatic bit path_contains(string path, string part);
    int length;

    length = part.len();
    if (length == 0)
      return 0;
    for (int i = 0; i + length <= path.len(); i++) begin
      if (path.substr(i, i + length - 1) == part)
        return 1;
    end
    return 0;
  endfunction

  // Returns the index of the fault planted in this instance, or -1
  function automatic int fault_for_instance(string path);
    foreach (stuck_faults[i]) begin
      if (path_contains(path, stuck_faults[i].slice_part) && path_contains(path, stuck_faults[i].bank_part))
        return i;
    end
    return -1;
  endfunction

  // GRID WRITES
  // Each grid model registers itself at time 0 and reports every write of a
  // tile's last word, the end of that tile's update. The bench takes the
  // reports at the next falling edge of clk.
  typedef struct {
    string       path;
    int unsigned address;
  } grid_write_t;

  string       grid_models[$];
  grid_write_t grid_writes[$];

  function automatic void note_grid_model(string path);
    grid_models.push_back(path);
  endfunction

  function automatic void note_grid_write(string path, int unsigned address);
    grid_write_t write;

    if (address % 32 != 31)
      return;
    write.path = path;
    write.address = address;
    grid_writes.push_back(write);
  endfunction

  // The number after part in path, or -1
  function automatic int number_after(string path, string part);
    int length;
    int value;
    int digits;

    length = part.len();
    for (int i = 0; i + length <= path.len(); i++) begin
      if (path.substr(i, i + length - 1) == part) begin
        value = 0;
        digits = 0;
        for (int j = i + length; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++) begin
          value = 10 * value + (path[j] - "0");
          digits++;
        end
        return digits > 0 ? value : -1;
      end
    end
    return -1;
  endfunction

endpackage
