// Design constants shared by the banks and the spine.
package attn_pkg;

  // Lanes per bank, 4 or 8. Only these divide both pass lengths.
  localparam int LANES = 4;

endpackage
