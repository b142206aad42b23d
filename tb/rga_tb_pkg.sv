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

endpackage
