`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_LOW = 0.556;
  localparam real CLK_HIGH = 0.555;
  localparam real APB_HALF = 5.0;
  localparam int RESET_CYCLES = 8;            // interface minimum for rst_n
  localparam int APB_RESET_CYCLES = 4;        // interface minimum for apb_rst_n
  localparam int RUN_CYCLES = 180;
  localparam int RESULT_BEATS = 130;

  // Edges counted from the start of reset before an output must be known. The spine needs its two
  // synchronizer stages and one edge to act. A bank also waits for the spine's bank reset register
  // and its own pin register.
  localparam int SPINE_SETTLE = 3;
  localparam int BANK_SETTLE = 5;
  localparam int APB_SETTLE = 3;

  localparam logic [63:0] FINISH = 64'h3000_0000_0000_0000;

  // CLOCKS
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    forever begin
      #(CLK_LOW) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(APB_HALF) apb_clk = ~apb_clk;
    end
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [35:0]  scan_out;
  logic         res_valid;
  logic         res_last;
  logic [255:0] res_data;

  bukhara_attn dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out),
    .res_valid   (res_valid),
    .res_ready   (1'b1),
    .res_last    (res_last),
    .res_data    (res_data)
  );

  // CHECKS
  int main_edges = 0;
  int apb_edges = 0;
  int unknown_count = 0;
  int checked_cycles = 0;
  int result_beats = 0;
  bit bank_outputs_checked = 1'b0;

  task automatic check(input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (width == 32) ? 32'hFFFF_FFFF : (32'd1 << width) - 32'd1;
    if (^(value & mask) === 1'bx) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("UNKNOWN %s = %b at %0.3f ns", name, value & mask, $realtime);
      end
    end
  endtask

  always @(posedge clk) begin
    main_edges++;
    if (res_valid === 1'b1) begin
      result_beats++;
    end
  end

  always @(posedge apb_clk) begin
    apb_edges++;
  end

  always @(negedge clk) begin
    if (main_edges >= SPINE_SETTLE) begin
      check("fill_ready", fill_ready, 1);
      check("desc_ready", desc_ready, 1);
      check("res_valid", res_valid, 1);
      check("res_last", res_last, 1);
      checked_cycles++;
    end
    if (main_edges >= BANK_SETTLE) begin
      check("u_bank_nw.cmd_score_done", dut.u_bank_nw.cmd_score_done, 1);
      check("u_bank_nw.cmd_tile_done", dut.u_bank_nw.cmd_tile_done, 1);
      check("u_bank_nw.part_valid", dut.u_bank_nw.part_valid, 1);
      check("u_bank_nw.bist_done", dut.u_bank_nw.bist_done, 1);
      check("u_bank_ne.cmd_score_done", dut.u_bank_ne.cmd_score_done, 1);
      check("u_bank_ne.cmd_tile_done", dut.u_bank_ne.cmd_tile_done, 1);
      check("u_bank_ne.part_valid", dut.u_bank_ne.part_valid, 1);
      check("u_bank_ne.bist_done", dut.u_bank_ne.bist_done, 1);
      check("u_bank_sw.cmd_score_done", dut.u_bank_sw.cmd_score_done, 1);
      check("u_bank_sw.cmd_tile_done", dut.u_bank_sw.cmd_tile_done, 1);
      check("u_bank_sw.part_valid", dut.u_bank_sw.part_valid, 1);
      check("u_bank_sw.bist_done", dut.u_bank_sw.bist_done, 1);
      check("u_bank_se.cmd_score_done", dut.u_bank_se.cmd_score_done, 1);
      check("u_bank_se.cmd_tile_done", dut.u_bank_se.cmd_tile_done, 1);
      check("u_bank_se.part_valid", dut.u_bank_se.part_valid, 1);
      check("u_bank_se.bist_done", dut.u_bank_se.bist_done, 1);
      bank_outputs_checked = 1'b1;
    end
  end

  always @(negedge apb_clk) begin
    if (apb_edges >= APB_SETTLE) begin
      check("apb_pready", apb_pready, 1);
      check("apb_pslverr", apb_pslverr, 1);
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0) begin
        check("apb_prdata", apb_prdata, 32);
        $display("read 0x%03h: 0x%08h, pslverr %b", apb_paddr, apb_prdata, apb_pslverr);
      end
    end
  end

  // APB ACCESS
  // Called at a falling edge, and returns at one with the bus idle.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // RESET RELEASE
  // With +release=together both resets are held for the APB minimum and released together. With
  // +release=main_first rst_n rises after its own minimum of 8 cycles, while the APB domain has not
  // yet seen its reset through its synchronizer, which the interface allows.
  string release_order = "together";
  event main_released;
  event apb_released;

  initial begin
    void'($value$plusargs("release=%s", release_order));
    if (release_order != "together" && release_order != "main_first") begin
      $fatal(1, "unknown release order %s", release_order);
    end
    $display("release order %s", release_order);
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    -> apb_released;
  end

  initial begin
    #0;
    if (release_order == "together") begin
      @(apb_released);
    end else begin
      repeat (RESET_CYCLES) @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    -> main_released;
  end

  // MAIN DOMAIN
  // A FINISH in the first cycle after reset drains and merges an empty pair, so the drain, the
  // merge pipeline and the output stage run on flops that were never written.
  initial begin
    @(main_released);
    desc_valid = 1'b1;
    desc_data = FINISH;
    do begin
      @(posedge clk);
    end while (desc_ready !== 1'b1);
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data = '0;
  end

  // APB DOMAIN
  initial begin
    @(apb_released);
    repeat (2) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b0, 12'h004, 32'd0);
    apb_access(1'b1, 12'h00C, 32'h0000_0050);
    apb_access(1'b0, 12'h010, 32'd0);
    apb_access(1'b0, 12'h018, 32'd0);
    apb_access(1'b0, 12'h004, 32'd0);
  end

  // VERDICT
  initial begin
    @(main_released);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("%0d main cycles checked, %0d result beats, %0d unknown values", checked_cycles, result_beats,
             unknown_count);
    if (!bank_outputs_checked || checked_cycles == 0) begin
      $fatal(1, "the outputs were never checked");
    end
    if (unknown_count != 0) begin
      $fatal(1, "%0d unknown control output values after reset", unknown_count);
    end
    if (result_beats != RESULT_BEATS) begin
      $fatal(1, "the FINISH after reset gave %0d result beats, expected %0d", result_beats, RESULT_BEATS);
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
