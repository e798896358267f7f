// Bukhara-ATTN decode attention engine: four banks around the central spine.
module bukhara_attn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // FILL AND DESCRIPTORS
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  // RESULT
  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_last,
  output logic [255:0] res_data
);

  // RESETS
  logic rst_n_sync;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_rst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_n_sync)
  );

  // One reset register per bank, placed at that bank's pins. keep stops synthesis from merging
  // the four into one flop.
  logic [3:0] bank_rst_n;

  for (genvar b = 0; b < 4; b++) begin : g_bank_reset
    (* keep = "true" *)
    always_ff @(posedge clk) begin
      bank_rst_n[b] <= rst_n_sync;
    end
  end

  // APB CLOCK
  logic apb_domain_clk;

  clk_mux u_apb_clk_mux (
    .clk0    (apb_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (apb_domain_clk)
  );

  // BIST CONTROL
  logic        start_pulse;
  logic        start_done;
  logic        start_accepted;
  logic        desc_error_clear;
  logic        desc_error;
  logic        engine_idle;
  logic        engine_busy;
  logic        bist_sel;
  logic        bist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic [53:0] mbist_fail;
  logic [3:0]  bank_bist_done;
  logic [3:0][12:0] bank_bist_fail;
  logic        spine_bist_done;
  logic [1:0]  spine_bist_fail;
  logic        hold;

  // mbist_ctrl decides a cycle after start_pulse. Holding the ready flops from start_pulse on
  // keeps them low from the decision cycle, and a descriptor taken just before shows in the idle
  // terms by then, so the start is refused.
  logic start_seen;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_pulse;
    end
  end

  assign hold = mbist_busy || bist_sel || start_pulse || start_seen;
  assign engine_busy = !engine_idle;

  spine_apb u_apb (
    .apb_clk          (apb_domain_clk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .start_pulse      (start_pulse),
    .desc_error_clear (desc_error_clear),
    .start_done       (start_done),
    .start_accepted   (start_accepted),
    .main_active      (rst_n_sync),
    .engine_busy      (engine_busy),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .desc_error       (desc_error)
  );

  mbist_ctrl u_mbist (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .start_pulse    (start_pulse),
    .engine_idle    (engine_idle),
    .start_done     (start_done),
    .start_accepted (start_accepted),
    .bist_sel       (bist_sel),
    .bist_start     (bist_start),
    .engine_done    ({spine_bist_done, bank_bist_done[3], bank_bist_done[2], bank_bist_done[1],
                      bank_bist_done[0]}),
    .engine_fail    ({spine_bist_fail, bank_bist_fail[3], bank_bist_fail[2], bank_bist_fail[1],
                      bank_bist_fail[0]}),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // DESCRIPTORS
  logic       desc_idle;
  logic       head_valid;
  logic [1:0] head_opcode;
  logic [1:0] head_bank;
  logic [4:0] head_count;
  logic       head_pop;

  spine_desc u_desc (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .hold             (hold),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .head_valid       (head_valid),
    .head_opcode      (head_opcode),
    .head_bank        (head_bank),
    .head_count       (head_count),
    .head_pop         (head_pop),
    .idle             (desc_idle),
    .desc_error       (desc_error),
    .desc_error_clear (desc_error_clear)
  );

  // FILL
  logic         fill_start;
  logic         fill_query;
  logic         fill_drop;
  logic [1:0]   fill_bank;
  logic         fill_done;
  logic         fill_idle;
  logic [3:0]   bank_fill_valid;
  logic         bank_fill_query;
  logic [255:0] bank_fill_data;

  spine_fill u_fill (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .hold            (hold),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .start           (fill_start),
    .start_query     (fill_query),
    .start_drop      (fill_drop),
    .start_bank      (fill_bank),
    .done            (fill_done),
    .idle            (fill_idle),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill_query (bank_fill_query),
    .bank_fill_data  (bank_fill_data)
  );

  // SEQUENCER
  logic [3:0]        cmd_valid;
  logic              cmd_op;
  logic [4:0]        cmd_count;
  logic              cmd_restart;
  logic [3:0]        cmd_drain_hold;
  logic              cmd_rd_valid;
  logic              cmd_rd_head;
  logic [6:0]        cmd_rd_row;
  logic [3:0]        cmd_score_done;
  logic [3:0]        cmd_tile_done;
  logic [3:0]        member_flags;
  logic              read_issued;
  logic              hold_reads;
  logic              drain_returned;
  logic              result_sent;
  logic              seq_idle;

  spine_seq u_seq (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .hold           (hold),
    .head_valid     (head_valid),
    .head_opcode    (head_opcode),
    .head_bank      (head_bank),
    .head_count     (head_count),
    .head_pop       (head_pop),
    .fill_start     (fill_start),
    .fill_query     (fill_query),
    .fill_drop      (fill_drop),
    .fill_bank      (fill_bank),
    .fill_done      (fill_done),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_count      (cmd_count),
    .cmd_restart    (cmd_restart),
    .cmd_drain_hold (cmd_drain_hold),
    .cmd_rd_valid   (cmd_rd_valid),
    .cmd_rd_head    (cmd_rd_head),
    .cmd_rd_row     (cmd_rd_row),
    .cmd_score_done (cmd_score_done),
    .cmd_tile_done  (cmd_tile_done),
    .member_flags   (member_flags),
    .read_issued    (read_issued),
    .hold_reads     (hold_reads),
    .drain_returned (drain_returned),
    .result_sent    (result_sent),
    .idle           (seq_idle)
  );

  assign engine_idle = desc_idle && fill_idle && seq_idle;

  // BANKS
  logic [3:0]        part_valid;
  logic [3:0][255:0] part_data;

  attn_bank u_bank_nw (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .fill_valid     (bank_fill_valid[0]),
    .fill_query     (bank_fill_query),
    .fill_data      (bank_fill_data),
    .cmd_valid      (cmd_valid[0]),
    .cmd_op         (cmd_op),
    .cmd_count      (cmd_count),
    .cmd_restart    (cmd_restart),
    .cmd_drain_hold (cmd_drain_hold[0]),
    .cmd_rd_valid   (cmd_rd_valid),
    .cmd_rd_head    (cmd_rd_head),
    .cmd_rd_row     (cmd_rd_row),
    .cmd_score_done (cmd_score_done[0]),
    .cmd_tile_done  (cmd_tile_done[0]),
    .part_valid     (part_valid[0]),
    .part_data      (part_data[0]),
    .bist_sel       (bist_sel),
    .bist_start     (bist_start),
    .bist_done      (bank_bist_done[0]),
    .bist_fail      (bank_bist_fail[0])
  );

  attn_bank u_bank_ne (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .fill_valid     (bank_fill_valid[1]),
    .fill_query     (bank_fill_query),
    .fill_data      (bank_fill_data),
    .cmd_valid      (cmd_valid[1]),
    .cmd_op         (cmd_op),
    .cmd_count      (cmd_count),
    .cmd_restart    (cmd_restart),
    .cmd_drain_hold (cmd_drain_hold[1]),
    .cmd_rd_valid   (cmd_rd_valid),
    .cmd_rd_head    (cmd_rd_head),
    .cmd_rd_row     (cmd_rd_row),
    .cmd_score_done (cmd_score_done[1]),
    .cmd_tile_done  (cmd_tile_done[1]),
    .part_valid     (part_valid[1]),
    .part_data      (part_data[1]),
    .bist_sel       (bist_sel),
    .bist_start     (bist_start),
    .bist_done      (bank_bist_done[1]),
    .bist_fail      (bank_bist_fail[1])
  );

  attn_bank u_bank_sw (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .fill_valid     (bank_fill_valid[2]),
    .fill_query     (bank_fill_query),
    .fill_data      (bank_fill_data),
    .cmd_valid      (cmd_valid[2]),
    .cmd_op         (cmd_op),
    .cmd_count      (cmd_count),
    .cmd_restart    (cmd_restart),
    .cmd_drain_hold (cmd_drain_hold[2]),
    .cmd_rd_valid   (cmd_rd_valid),
    .cmd_rd_head    (cmd_rd_head),
    .cmd_rd_row     (cmd_rd_row),
    .cmd_score_done (cmd_score_done[2]),
    .cmd_tile_done  (cmd_tile_done[2]),
    .part_valid     (part_valid[2]),
    .part_data      (part_data[2]),
    .bist_sel       (bist_sel),
    .bist_start     (bist_start),
    .bist_done      (bank_bist_done[2]),
    .bist_fail      (bank_bist_fail[2])
  );

  attn_bank u_bank_se (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .fill_valid     (bank_fill_valid[3]),
    .fill_query     (bank_fill_query),
    .fill_data      (bank_fill_data),
    .cmd_valid      (cmd_valid[3]),
    .cmd_op         (cmd_op),
    .cmd_count      (cmd_count),
    .cmd_restart    (cmd_restart),
    .cmd_drain_hold (cmd_drain_hold[3]),
    .cmd_rd_valid   (cmd_rd_valid),
    .cmd_rd_head    (cmd_rd_head),
    .cmd_rd_row     (cmd_rd_row),
    .cmd_score_done (cmd_score_done[3]),
    .cmd_tile_done  (cmd_tile_done[3]),
    .part_valid     (part_valid[3]),
    .part_data      (part_data[3]),
    .bist_sel       (bist_sel),
    .bist_start     (bist_start),
    .bist_done      (bank_bist_done[3]),
    .bist_fail      (bank_bist_fail[3])
  );

  // The spine chains are stitched by the flow
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in[35:32];
  assign scan_out[35:32] = '0;

  // MERGE
  logic         merged_valid;
  logic         merged_last;
  logic [255:0] merged_data;

  spine_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .member_flags   (member_flags),
    .part_valid     (part_valid),
    .part_data      (part_data),
    .drain_returned (drain_returned),
    .merged_valid   (merged_valid),
    .merged_last    (merged_last),
    .merged_data    (merged_data)
  );

  // STAGING AND RESULT PORT
  logic [1:0]        stage_ce;
  logic              stage_we;
  logic [5:0]        stage_addr;
  logic [255:0]      stage_wdata;
  logic [1:0][255:0] stage_rdata;
  logic [1:0]        stage_bist_ce;
  logic              stage_bist_we;
  logic [5:0]        stage_bist_addr;
  logic [255:0]      stage_bist_wdata;

  spine_result u_result (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .merged_valid (merged_valid),
    .merged_last  (merged_last),
    .merged_data  (merged_data),
    .read_issued  (read_issued),
    .hold_reads   (hold_reads),
    .result_sent  (result_sent),
    .stage_ce     (stage_ce),
    .stage_we     (stage_we),
    .stage_addr   (stage_addr),
    .stage_wdata  (stage_wdata),
    .stage_rdata  (stage_rdata),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_last     (res_last),
    .res_data     (res_data)
  );

  sram_64x256 u_stage0 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (stage_ce[0]),
    .we         (stage_we),
    .addr       (stage_addr),
    .wdata      (stage_wdata),
    .bist_ce    (stage_bist_ce[0]),
    .bist_we    (stage_bist_we),
    .bist_addr  (stage_bist_addr),
    .bist_wdata (stage_bist_wdata),
    .rdata      (stage_rdata[0])
  );

  sram_64x256 u_stage1 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (stage_ce[1]),
    .we         (stage_we),
    .addr       (stage_addr),
    .wdata      (stage_wdata),
    .bist_ce    (stage_bist_ce[1]),
    .bist_we    (stage_bist_we),
    .bist_addr  (stage_bist_addr),
    .bist_wdata (stage_bist_wdata),
    .rdata      (stage_rdata[1])
  );

  spine_bist u_spine_bist (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .start       (bist_start),
    .done        (spine_bist_done),
    .fail        (spine_bist_fail),
    .mem_ce      (stage_bist_ce),
    .mem_we      (stage_bist_we),
    .mem_addr    (stage_bist_addr),
    .mem_wdata   (stage_bist_wdata),
    .stage_rdata (stage_rdata)
  );

endmodule
