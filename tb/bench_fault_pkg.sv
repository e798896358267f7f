package bench_fault_pkg;

  string macro_paths[$];          // every macro model's path, added at time zero

  // Macro instance whose read data is corrupted, as its model's full path
  string fault_path = "";
  int unsigned fault_bit = 0;
  bit fault_value = 1'b1;         // value the bit is stuck at

  // Macros seen enabled while the testbench holds the engine idle
  bit watch_enables = 1'b0;
  string enabled_path = "";
  longint enabled_count = 0;

  function automatic void add_macro(string path);
    macro_paths.push_back(path);
  endfunction

  function automatic void note_enable(string path);
    if (enabled_count == 0) enabled_path = path;
    enabled_count++;
  endfunction

  function automatic bit separator(byte character);
    return character == "." || character == "/";
  endfunction

  // A netlist flattens levels of hierarchy into one instance name and may prefix it. The RTL's
  // u_bank_se.u_acc1.u_macro is u_u_bank_se.u_acc1.u_macro in the sign-off simulation of the top, and
  // u_stage0.u_macro is u_stage0/u_macro in the routed netlist. Each level of the RTL path must therefore
  // match the level at the same place from the end of the path, either whole or as its tail after an
  // underscore.
  function automatic bit names_macro(string rtl_path, string path);
    int rtl_end;
    int rtl_start;
    int path_end;
    int path_start;
    int length;

    if (rtl_path.len() == 0) return 1'b0;
    rtl_end = rtl_path.len() - 1;
    path_end = path.len() - 1;
    while (rtl_end >= 0) begin
      if (path_end < 0) return 1'b0;
      rtl_start = rtl_end;
      while (rtl_start > 0 && rtl_path[rtl_start - 1] != ".") rtl_start--;
      path_start = path_end;
      while (path_start > 0 && !separator(path[path_start - 1])) path_start--;

      length = rtl_end - rtl_start + 1;
      if (length == 0 || path_end - path_start + 1 < length) return 1'b0;
      if (path.substr(path_end - length + 1, path_end) != rtl_path.substr(rtl_start, rtl_end)) return 1'b0;
      if (path_end - length + 1 > path_start && path[path_end - length] != "_") return 1'b0;

      rtl_end = rtl_start - 2;
      path_end = path_start - 2;
    end
    return 1'b1;
  endfunction

  // Points the fault at the macro that an RTL path such as u_bank_sw.u_latent3.u_macro names, and returns
  // how many macros it names. The fault is left clear unless exactly one does.
  function automatic int select_fault(string rtl_path);
    int count;
    string found;

    count = 0;
    foreach (macro_paths[i]) begin
      if (names_macro(rtl_path, macro_paths[i])) begin
        count++;
        found = macro_paths[i];
      end
    end
    fault_path = "";
    if (count == 1) fault_path = found;
    return count;
  endfunction

endpackage
