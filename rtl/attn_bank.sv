// Bank partition: tile buffers, lanes, softmax and accumulators for one quarter of the sequence.
module attn_bank
  import attn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  input  logic         fill_valid,
  input  logic         fill_query,
  input  logic [255:0] fill_data,

  input  logic         cmd_valid,
  input  logic         cmd_op,
  input  logic [4:0]   cmd_count,
  input  logic         cmd_restart,
  input  logic         cmd_drain_hold,
  input  logic         cmd_rd_valid,
  input  logic         cmd_rd_head,
  input  logic [6:0]   cmd_rd_row,
  output logic         cmd_score_done,
  output logic         cmd_tile_done,

  output logic         part_valid,
  output logic [255:0] part_data,

  input  logic         bist_sel,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [12:0]  bist_fail
);

  // SCAN STAND-INS
  // The flow stitches the chains, so the RTL leaves scan_en and scan_in unread.
  assign scan_out = 8'd0;

  // PIN REGISTERS
  // They carry no reset of their own, so a command in the first cycle after the bank's reset reaches the
  // logic. The spine holds every strobe low while it is in reset.
  logic         reset_n;
  logic         fill_valid_q;
  logic         fill_query_q;
  logic [255:0] fill_data_q;
  logic         cmd_valid_q;
  logic         cmd_op_q;
  logic [4:0]   cmd_count_q;
  logic         cmd_restart_q;
  logic         cmd_drain_hold_q;
  logic         cmd_rd_valid_q;
  logic         cmd_rd_head_q;
  logic [6:0]   cmd_rd_row_q;
  logic         bist_select;
  logic         bist_start_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    fill_valid_q <= fill_valid;
    fill_query_q <= fill_query;
    fill_data_q <= fill_data;
    cmd_valid_q <= cmd_valid;
    cmd_op_q <= cmd_op;
    cmd_count_q <= cmd_count;
    cmd_restart_q <= cmd_restart;
    cmd_drain_hold_q <= cmd_drain_hold;
    cmd_rd_valid_q <= cmd_rd_valid;
    cmd_rd_head_q <= cmd_rd_head;
    cmd_rd_row_q <= cmd_rd_row;
    bist_select <= bist_sel;
    bist_start_q <= bist_start;
  end

  // LANES CHECK
  initial begin
    assert (LANES == 4 || LANES == 8);
  end

  // CONTROL
  logic       fill_buffer;
  logic       tile_filled;
  logic       tile_written;
  logic [1:0] head_ready;
  logic [4:0] tile_count;
  logic       tile_restart;
  logic       tile_wait;
  logic       issue_valid;
  logic       issue_score;
  logic       issue_head;
  logic       issue_buffer;
  logic [3:0] issue_token;
  logic [5:0] issue_row;
  logic       issue_part;
  logic       issue_first;
  logic       issue_last;
  logic       issue_rotary;
  logic [4:0] issue_column_a;
  logic [4:0] issue_column_b;
  logic [3:0] issue_offset_a;
  logic [3:0] issue_offset_b;
  logic [7:0] issue_query_address;

  bank_ctrl u_ctrl (
    .clk                 (clk),
    .rst_n               (reset_n),
    .cmd_valid           (cmd_valid_q),
    .cmd_op              (cmd_op_q),
    .cmd_count           (cmd_count_q),
    .cmd_restart         (cmd_restart_q),
    .cmd_drain_hold      (cmd_drain_hold_q),
    .tile_filled         (tile_filled),
    .tile_written        (tile_written),
    .head_ready          (head_ready),
    .fill_buffer         (fill_buffer),
    .tile_count          (tile_count),
    .tile_restart        (tile_restart),
    .tile_wait           (tile_wait),
    .issue_valid         (issue_valid),
    .issue_score         (issue_score),
    .issue_head          (issue_head),
    .issue_buffer        (issue_buffer),
    .issue_token         (issue_token),
    .issue_row           (issue_row),
    .issue_part          (issue_part),
    .issue_first         (issue_first),
    .issue_last          (issue_last),
    .issue_rotary        (issue_rotary),
    .issue_column_a      (issue_column_a),
    .issue_column_b      (issue_column_b),
    .issue_offset_a      (issue_offset_a),
    .issue_offset_b      (issue_offset_b),
    .issue_query_address (issue_query_address),
    .cmd_score_done      (cmd_score_done),
    .cmd_tile_done       (cmd_tile_done)
  );

  // FILL
  logic [9:0]   latent_ce;
  logic [9:0]   latent_we;
  logic [79:0]  latent_address;
  logic [319:0] latent_wdata;
  logic         query_ce;
  logic         query_we;
  logic [7:0]   query_address;
  logic [127:0] query_wdata;

  bank_fill u_fill (
    .clk                 (clk),
    .rst_n               (reset_n),
    .test_mode           (test_mode),
    .fill_valid          (fill_valid_q),
    .fill_query          (fill_query_q),
    .fill_data           (fill_data_q),
    .query_restart       (cmd_valid_q && !cmd_op_q),
    .fill_buffer         (fill_buffer),
    .tile_filled         (tile_filled),
    .issue_valid         (issue_valid),
    .issue_score         (issue_score),
    .issue_buffer        (issue_buffer),
    .issue_token         (issue_token),
    .issue_column_a      (issue_column_a),
    .issue_column_b      (issue_column_b),
    .issue_offset_a      (issue_offset_a),
    .issue_offset_b      (issue_offset_b),
    .issue_query_address (issue_query_address),
    .latent_ce           (latent_ce),
    .latent_we           (latent_we),
    .latent_address      (latent_address),
    .latent_wdata        (latent_wdata),
    .query_ce            (query_ce),
    .query_we            (query_we),
    .query_address       (query_address),
    .query_wdata         (query_wdata)
  );

  // LANES
  logic [639:0] latent_rdata;
  logic [127:0] query_rdata;
  logic         weight_head;
  logic [3:0]   weight_token;
  logic [15:0]  weight;
  logic         score_valid;
  logic         score_head;
  logic [3:0]   score_token;
  logic [31:0]  score_value;
  logic         row_valid;
  logic         row_head;
  logic [5:0]   row_index;
  logic         row_part;
  logic [3:0]   row_token;
  logic [40*LANES-1:0] row_sum;

  bank_lanes u_lanes (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .issue_valid    (issue_valid),
    .issue_score    (issue_score),
    .issue_head     (issue_head),
    .issue_buffer   (issue_buffer),
    .issue_token    (issue_token),
    .issue_row      (issue_row),
    .issue_part     (issue_part),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .issue_rotary   (issue_rotary),
    .issue_column_a (issue_column_a),
    .issue_column_b (issue_column_b),
    .latent_rdata   (latent_rdata),
    .query_rdata    (query_rdata),
    .weight_head    (weight_head),
    .weight_token   (weight_token),
    .weight         (weight),
    .score_valid    (score_valid),
    .score_head     (score_head),
    .score_token    (score_token),
    .score_value    (score_value),
    .row_valid      (row_valid),
    .row_head       (row_head),
    .row_index      (row_index),
    .row_part       (row_part),
    .row_token      (row_token),
    .row_sum        (row_sum)
  );

  // SOFTMAX
  logic [15:0] head_shift;
  logic [1:0]  head_first;
  logic [33:0] head_m;
  logic [63:0] head_l;
  logic [1:0]  head_empty;
  logic        sum_request;
  logic        sum_head;
  logic [20:0] sum_total;
  logic        sum_grant;
  logic        sum_result_valid;
  logic [31:0] sum_result;

  bank_softmax u_softmax (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .score_valid      (score_valid),
    .score_head       (score_head),
    .score_token      (score_token),
    .score_value      (score_value),
    .tile_count       (tile_count),
    .tile_restart     (tile_restart),
    .tile_wait        (tile_wait),
    .weight_head      (weight_head),
    .weight_token     (weight_token),
    .weight           (weight),
    .head_ready       (head_ready),
    .head_shift       (head_shift),
    .head_first       (head_first),
    .head_m           (head_m),
    .head_l           (head_l),
    .head_empty       (head_empty),
    .sum_request      (sum_request),
    .sum_head         (sum_head),
    .sum_total        (sum_total),
    .sum_grant        (sum_grant),
    .sum_result_valid (sum_result_valid),
    .sum_result       (sum_result)
  );

  // ACCUMULATOR ROWS
  logic         drain_read;
  logic         drain_head;
  logic [5:0]   drain_row;
  logic [511:0] acc_rdata;
  logic [1:0]   acc_ce;
  logic [1:0]   acc_we;
  logic [11:0]  acc_address;
  logic [255:0] acc_wdata;

  bank_acc u_acc (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .row_valid        (row_valid),
    .row_head         (row_head),
    .row_index        (row_index),
    .row_part         (row_part),
    .row_token        (row_token),
    .row_sum          (row_sum),
    .head_shift       (head_shift),
    .head_first       (head_first),
    .head_l           (head_l),
    .sum_request      (sum_request),
    .sum_head         (sum_head),
    .sum_total        (sum_total),
    .sum_grant        (sum_grant),
    .sum_result_valid (sum_result_valid),
    .sum_result       (sum_result),
    .drain_read       (drain_read),
    .drain_head       (drain_head),
    .drain_row        (drain_row),
    .acc_rdata0       (acc_rdata[255:0]),
    .acc_rdata1       (acc_rdata[511:256]),
    .acc_ce           (acc_ce),
    .acc_we           (acc_we),
    .acc_address      (acc_address),
    .acc_wdata        (acc_wdata),
    .tile_written     (tile_written)
  );

  // DRAIN
  bank_drain u_drain (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .rd_valid   (cmd_rd_valid_q),
    .rd_head    (cmd_rd_head_q),
    .rd_row     (cmd_rd_row_q),
    .drain_read (drain_read),
    .drain_head (drain_head),
    .drain_row  (drain_row),
    .acc_rdata0 (acc_rdata[255:0]),
    .acc_rdata1 (acc_rdata[511:256]),
    .head_m     (head_m),
    .head_l     (head_l),
    .head_empty (head_empty),
    .part_valid (part_valid),
    .part_data  (part_data)
  );

  // MEMORY BIST
  logic [12:0]  bist_ce;
  logic         bist_we;
  logic [7:0]   bist_address;
  logic [12:0][1:0] bist_pattern;

  bank_bist u_bist (
    .clk          (clk),
    .rst_n        (reset_n),
    .start        (bist_start_q),
    .done         (bist_done),
    .fail         (bist_fail),
    .mem_ce       (bist_ce),
    .mem_we       (bist_we),
    .mem_addr     (bist_address),
    .mem_pattern  (bist_pattern),
    .latent_rdata (latent_rdata),
    .query_rdata  (query_rdata),
    .acc_rdata    (acc_rdata)
  );

  // TILE BUFFERS
  // Buffer 0 is u_latent0..4 and buffer 1 u_latent5..9. Word w of token t is in column w mod 5.
  sram_256x64 u_latent0 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .ce         (latent_ce[0]),
    .we         (latent_we[0]),
    .addr       (latent_address[7:0]),
    .wdata      (latent_wdata[63:0]),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we),
    .bist_addr  (bist_address),
    .bist_wdata ({32{bist_pattern[0]}}),
    .rdata      (latent_rdata[63:0])
  );

  sram_256x64 u_latent1 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .ce         (latent_ce[1]),
    .we         (latent_we[1]),
    .addr       (latent_address[15:8]),
    .wdata      (latent_wdata[127:64]),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we),
    .bist_addr  (bist_address),
    .bist_wdata ({32{bist_pattern[1]}}),
    .rdata      (latent_rdata[127:64])
  );

  sram_256x64 u_latent2 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .ce         (latent_ce[2]),
    .we         (latent_we[2]),
    .addr       (latent_address[23:16]),
    .wdata      (latent_wdata[191:128]),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we),
    .bist_addr  (bist_address),
    .bist_wdata ({32{bist_pattern[2]}}),
    .rdata      (latent_rdata[191:128])
  );

  sram_256x64 u_latent3 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .ce         (latent_ce[3]),
    .we         (latent_we[3]),
    .addr       (latent_address[31:24]),
    .wdata      (latent_wdata[255:192]),
    .bist_ce    (bist_ce[3]),
    .bist_we    (bist_we),
    .bist_addr  (bist_address),
    .bist_wdata ({32{bist_pattern[3]}}),
    .rdata      (latent_rdata[255:192])
  );

  sram_256x64 u_latent4 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .ce         (latent_ce[4]),
    .we         (latent_we[4]),
    .addr       (latent_address[39:32]),
    .wdata      (latent_wdata[319:256]),
    .bist_ce    (bist_ce[4]),
    .bist_we    (bist_we),
    .bist_addr  (bist_address),
    .bist_wdata ({32{bist_pattern[4]}}),
    .rdata      (latent_rdata[319:256])
  );

  sram_256x64 u_latent5 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .ce         (latent_ce[5]),
    .we         (latent_we[5]),
    .addr       (latent_address[47:40]),
    .wdata      (latent_wdata[63:0]),
    .bist_ce    (bist_ce[5]),
    .bist_we    (bist_we),
    .bist_addr  (bist_address),
    .bist_wdata ({32{bist_pattern[5]}}),
    .rdata      (latent_rdata[383:320])
  );

  sram_256x64 u_latent6 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .ce         (latent_ce[6]),
    .we         (latent_we[6]),
    .addr       (latent_address[55:48]),
    .wdata      (latent_wdata[127:64]),
    .bist_ce    (bist_ce[6]),
    .bist_we    (bist_we),
    .bist_addr  (bist_address),
    .bist_wdata ({32{bist_pattern[6]}}),
    .rdata      (latent_rdata[447:384])
  );

  sram_256x64 u_latent7 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .ce         (latent_ce[7]),
    .we         (latent_we[7]),
    .addr       (latent_address[63:56]),
    .wdata      (latent_wdata[191:128]),
    .bist_ce    (bist_ce[7]),
    .bist_we    (bist_we),
    .bist_addr  (bist_address),
    .bist_wdata ({32{bist_pattern[7]}}),
    .rdata      (latent_rdata[511:448])
  );

  sram_256x64 u_latent8 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .ce         (latent_ce[8]),
    .we         (latent_we[8]),
    .addr       (latent_address[71:64]),
    .wdata      (latent_wdata[255:192]),
    .bist_ce    (bist_ce[8]),
    .bist_we    (bist_we),
    .bist_addr  (bist_address),
    .bist_wdata ({32{bist_pattern[8]}}),
    .rdata      (latent_rdata[575:512])
  );

  sram_256x64 u_latent9 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .ce         (latent_ce[9]),
    .we         (latent_we[9]),
    .addr       (latent_address[79:72]),
    .wdata      (latent_wdata[319:256]),
    .bist_ce    (bist_ce[9]),
    .bist_we    (bist_we),
    .bist_addr  (bist_address),
    .bist_wdata ({32{bist_pattern[9]}}),
    .rdata      (latent_rdata[639:576])
  );

  // QUERY MEMORY
  sram_256x128 u_query (
    .clk        (clk),
    .bist_sel   (bist_select),
    .ce         (query_ce),
    .we         (query_we),
    .addr       (query_address),
    .wdata      (query_wdata),
    .bist_ce    (bist_ce[10]),
    .bist_we    (bist_we),
    .bist_addr  (bist_address),
    .bist_wdata ({64{bist_pattern[10]}}),
    .rdata      (query_rdata)
  );

  // ACCUMULATORS
  sram_64x256 u_acc0 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .ce         (acc_ce[0]),
    .we         (acc_we[0]),
    .addr       (acc_address[5:0]),
    .wdata      (acc_wdata),
    .bist_ce    (bist_ce[11]),
    .bist_we    (bist_we),
    .bist_addr  (bist_address[5:0]),
    .bist_wdata ({128{bist_pattern[11]}}),
    .rdata      (acc_rdata[255:0])
  );

  sram_64x256 u_acc1 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .ce         (acc_ce[1]),
    .we         (acc_we[1]),
    .addr       (acc_address[11:6]),
    .wdata      (acc_wdata),
    .bist_ce    (bist_ce[12]),
    .bist_we    (bist_we),
    .bist_addr  (bist_address[5:0]),
    .bist_wdata ({128{bist_pattern[12]}}),
    .rdata      (acc_rdata[511:256])
  );

endmodule
