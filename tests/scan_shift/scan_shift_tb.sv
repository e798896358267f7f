`timescale 1ns/1ps

module scan_shift_tb;

// The top runs with the banks empty, so only the spine chains are shifted there. The bank
// chains are shifted in the bank run, and their wiring at the top is traced in the netlist.
`ifdef TOP_LEVEL
  localparam int CHAINS = 36;
  localparam int FIRST = 32;
`else
  localparam int CHAINS = 8;
  localparam int FIRST = 0;
`endif
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DESIGN
  // Both resets stay asserted for the whole run. No flop has an asynchronous reset, so shift
  // does not need them, and test_mode may only change while both are low.
`ifdef TOP_LEVEL
  logic apb_rst_n = 1'b0;

  bukhara_attn dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (1'b0),
    .apb_rst_n   (apb_rst_n),
    .fill_valid  (1'b0),
    .fill_ready  (),
    .fill_data   (256'd0),
    .desc_valid  (1'b0),
    .desc_ready  (),
    .desc_data   (64'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_last    (),
    .res_data    ()
  );
`else
  attn_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .fill_valid     (1'b0),
    .fill_query     (1'b0),
    .fill_data      (256'd0),
    .cmd_valid      (1'b0),
    .cmd_op         (1'b0),
    .cmd_count      (5'd0),
    .cmd_restart    (1'b0),
    .cmd_rd_valid   (1'b0),
    .cmd_rd_head    (1'b0),
    .cmd_rd_row     (7'd0),
    .cmd_drain_hold (1'b0),
    .cmd_score_done (),
    .cmd_tile_done  (),
    .part_valid     (),
    .part_data      (),
    .bist_sel       (1'b0),
    .bist_start     (1'b0),
    .bist_done      (),
    .bist_fail      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // CHAIN TABLE
  int report_length [CHAINS];
  int netlist_flops [CHAINS];
  int inversions [CHAINS];
  int parity [CHAINS];
  int traced [CHAINS];

  task automatic read_table(input string path);
    int file;
    int index;
    int fields;
    int rows;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain table %s", path);
    end
    rows = 0;
    while (!$feof(file)) begin
      int length;
      int flops;
      int count;
      int odd;
      int ok;
      fields = $fscanf(file, "%d %d %d %d %d %d\n", index, length, flops, count, odd, ok);
      if (fields != 6 || index < 0 || index >= CHAINS) begin
        $fatal(1, "unparsed row %0d of %s", rows, path);
      end
      report_length[index] = length;
      netlist_flops[index] = flops;
      inversions[index] = count;
      parity[index] = odd;
      traced[index] = ok;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $fatal(1, "%s has %0d chains, the design has %0d", path, rows, CHAINS);
    end
  endtask

  // PATTERN
  // Each chain gets its own PRBS31 sequence, so a swap between chains is seen as well.
  logic pattern [CHAINS][MAX_CYCLES];
  logic captured [CHAINS][MAX_CYCLES];

  function automatic logic [30:0] prbs_seed(input int chain);
    return 31'h2545_F491 ^ (31'(chain) * 31'h0001_9D3B) ^ 31'h1;
  endfunction

  // Offset at which the pattern first appears at scan_out with the given polarity, 0 if never
  function automatic int find_offset(input int chain, input int bits, input int cycles, input logic invert);
    for (int offset = 1; offset + bits <= cycles; offset++) begin
      int position;
      for (position = 0; position < bits; position++) begin
        if (captured[chain][offset + position] !== (pattern[chain][position] ^ invert)) begin
          break;
        end
      end
      if (position == bits) begin
        return offset;
      end
    end
    return 0;
  endfunction

  // SHIFT
  string table_path;
  int longest;
  int bits;
  int cycles;
  int failures;

  initial begin
    if (!$value$plusargs("table=%s", table_path)) begin
      $fatal(1, "no +table given");
    end
    read_table(table_path);
    longest = 0;
    for (int chain = FIRST; chain < CHAINS; chain++) begin
      if (report_length[chain] > longest) begin
        longest = report_length[chain];
      end
    end
    bits = longest + MARGIN;
    cycles = bits + longest + MARGIN + 1;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops need %0d cycles, the bench holds %0d", longest, cycles, MAX_CYCLES);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] state;
      state = prbs_seed(chain);
      for (int position = 0; position < bits; position++) begin
        pattern[chain][position] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end

    // scan_in changes half a period before each rising edge, and scan_out is sampled one
    // nanosecond before the next, so entry n of captured follows the n-th rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < bits ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD_NS / 2);
      clk = 1'b1;
      #(PERIOD_NS / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle + 1] = scan_out[chain];
      end
      #1.0;
      clk = 1'b0;
    end

    // CHECK
    failures = 0;
    for (int chain = FIRST; chain < CHAINS; chain++) begin
      int expected;
      int found;
      int inverted;
      int mismatches;
      int toggles;
      string verdict;
      expected = report_length[chain];
      mismatches = 0;
      for (int position = 0; position < bits; position++) begin
        if (captured[chain][expected + position] !== (pattern[chain][position] ^ parity[chain][0])) begin
          mismatches++;
        end
      end
      found = find_offset(chain, bits, cycles + 1, parity[chain][0]);
      inverted = found == 0 ? find_offset(chain, bits, cycles + 1, !parity[chain][0]) : 0;
      toggles = 0;
      for (int cycle = longest + 2; cycle <= cycles; cycle++) begin
        if (captured[chain][cycle] !== captured[chain][cycle - 1] && !$isunknown(captured[chain][cycle])) begin
          toggles++;
        end
      end

      if (toggles == 0) begin
        verdict = "FAIL no output";
      end else if (found == expected && mismatches == 0) begin
        verdict = traced[chain] != 0 ? "PASS" : "FAIL netlist trace";
      end else if (found != 0) begin
        verdict = $sformatf("FAIL pattern after %0d cycles", found);
      end else if (inverted != 0) begin
        verdict = $sformatf("FAIL pattern inverted after %0d cycles", inverted);
      end else begin
        verdict = "FAIL pattern not found";
      end
      if (verdict != "PASS") begin
        failures++;
      end
      $display("CHAIN scan_out[%0d] report %0d netlist %0d inversions %0d measured %s mismatches %0d of %0d %s",
               chain, expected, netlist_flops[chain], inversions[chain],
               found != 0 ? $sformatf("%0d", found) : "none", mismatches, bits, verdict);
    end

    $display("shifted %0d bits through %0d chains in %0d cycles of %0.1f ns", bits, CHAINS - FIRST, cycles, PERIOD_NS);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS - FIRST);
    end
    $finish;
  end

endmodule
