// Empty bank for the top-level shift run, whose outputs are held low.
module attn_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         fill_valid,
  input  logic         fill_query,
  input  logic [255:0] fill_data,
  input  logic         cmd_valid,
  input  logic         cmd_op,
  input  logic [4:0]   cmd_count,
  input  logic         cmd_restart,
  input  logic         cmd_rd_valid,
  input  logic         cmd_rd_head,
  input  logic [6:0]   cmd_rd_row,
  input  logic         cmd_drain_hold,
  output logic         cmd_score_done,
  output logic         cmd_tile_done,
  output logic         part_valid,
  output logic [255:0] part_data,
  input  logic         bist_sel,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [12:0]  bist_fail,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign cmd_score_done = 1'b0;
  assign cmd_tile_done = 1'b0;
  assign part_valid = 1'b0;
  assign part_data = '0;
  assign bist_done = 1'b0;
  assign bist_fail = '0;
  assign scan_out = '0;

endmodule
