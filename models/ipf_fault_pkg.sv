// Stuck-at fault that a testbench can plant in one row of one macro model.
package ipf_fault_pkg;

  // Set by the testbench only.
  /* verilator lint_off UNDRIVEN */
  /* verilator lint_off UNUSEDSIGNAL */
  string stuck_path = "";  // part of the model's hierarchical name, empty for no fault
  int    stuck_row;
  int    stuck_bit;
  bit    stuck_value;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNDRIVEN */

  // A model takes the fault when its own path contains stuck_path.
  function automatic bit path_matches(string own_path);
    int part_len;
    part_len = stuck_path.len();
    path_matches = 1'b0;
    if (part_len != 0) begin
      for (int start = 0; start + part_len <= own_path.len(); start++) begin
        if (own_path.substr(start, start + part_len - 1) == stuck_path) begin
          path_matches = 1'b1;
        end
      end
    end
  endfunction

  // Write data as the faulty row stores it.
  function automatic logic [63:0] stored_word(string own_path, int row, logic [63:0] data);
    stored_word = data;
    if (row == stuck_row && path_matches(own_path)) begin
      stored_word[stuck_bit] = stuck_value;
    end
  endfunction

endpackage
