package bench_fault_pkg;

  // Macro instance whose read data is corrupted, matched on the trailing part of its path
  string fault_instance = "";     // for example "u_bank_sw.u_latent3.u_macro"
  int unsigned fault_bit = 0;
  bit fault_value = 1'b1;         // value the bit is stuck at

endpackage
