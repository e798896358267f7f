module bukhara_attn_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import attn_model_pkg::*;
  import attn_stimulus_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_INFO = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_MBIST_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS_CLEAR = 12'h00C;
  localparam logic [11:0] ADDRESS_FAIL0 = 12'h010;
  localparam logic [11:0] ADDRESS_FAIL1 = 12'h014;

  localparam logic [31:0] INFO_VALUE = 32'h0036_0404;
  localparam int FIRST_BEAT_LIMIT = 19;       // idle banks, res_ready high
  localparam int HEAD_GAP_LIMIT = 4;
  localparam logic [31:0] MAIN_ACTIVE = 32'h01;
  localparam logic [31:0] ENGINE_BUSY = 32'h02;
  localparam logic [31:0] MBIST_BUSY = 32'h04;
  localparam logic [31:0] MBIST_DONE = 32'h08;
  localparam logic [31:0] MBIST_REFUSED = 32'h10;
  localparam logic [31:0] MBIST_FAIL = 32'h20;
  localparam logic [31:0] DESC_ERROR = 32'h40;

  // LIMITS
  localparam longint BIST_CYCLE_LIMIT = 40000;
  localparam int LANE_CYCLE_GOAL = 17408;
  localparam int RESET_ENTRY_EDGES = 3;    // first edge sampling rst_n low at which no transfer may happen
  localparam int RESET_EXIT_EDGES = 3;     // edges sampling rst_n high at which no transfer may happen yet
  localparam longint STALL_LIMIT = 30000;
  localparam int IDLE_ENABLE_CYCLES = 64;

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.111;

  // CLOCKS
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  longint cycle = 0;

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // The APB clock starts offset from clk, so that the two domains drift against each other. A test can
  // stretch one low phase by apb_slip_ns to move the APB edges to another clk phase, or to stop the clock.
  real apb_slip_ns = 0.0;

  initial begin
    #3.3;
    forever begin
      #5.0;
      if (!apb_clk && apb_slip_ns > 0.0) begin
        #(apb_slip_ns);
        apb_slip_ns = 0.0;
      end
      apb_clk = ~apb_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [255:0] fill_data = '0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic res_valid;
  logic res_ready = 1'b0;
  logic res_last;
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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_last    (res_last),
    .res_data    (res_data)
  );

  // VERDICT
  int errors = 0;
  bit run_over = 1'b0;

  function automatic void finish_run();
    if (run_over) return;
    run_over = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (run_over) return;
    errors++;
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors >= 8) finish_run();
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // STIMULUS
  stimulus_plan plan = new();

  int descriptor_stall_percent = 0;
  int descriptor_stall_max = 1;
  int fill_stall_percent = 0;
  int fill_stall_max = 1;
  bit descriptor_enable = 1'b1;
  bit fill_enable = 1'b1;
  bit descriptor_flush = 1'b0;
  int filler_percent = 0;                  // chance per cycle of an illegal opcode while no descriptor waits
  bit fill_flush = 1'b0;
  int descriptor_countdown = -1;
  int fill_countdown = -1;
  int fill_tile = -1;
  int fill_wait = 0;

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++) beat[32 * i +: 32] = $urandom;
    return beat;
  endfunction

  // PORT BOOKKEEPING
  longint descriptors_taken = 0;
  longint beats_taken = 0;
  longint beats_announced = 0;
  longint results_taken = 0;
  longint beats_checked = 0;
  longint last_progress = 0;
  longint first_take_cycle = -1;
  longint last_query_beat = -10;
  longint finish_cycles [$];
  longint descriptor_cycles [$];
  logic [3:0] descriptor_opcodes [$];
  longint result_cycles [$];

  // STREAM DRIVERS
  // Both streams share one process so that a descriptor accepted in the same cycle as a fill beat
  // is counted before the beat is checked against the announced total.
  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      descriptors_taken++;
      last_progress = cycle;
      if (first_take_cycle < 0) first_take_cycle = cycle;
      descriptor_cycles.push_back(cycle);
      descriptor_opcodes.push_back(desc_data[63:60]);
      case (desc_data[63:60])
        4'(OPCODE_QUERY): beats_announced += longint'(QUERY_BEATS);
        4'(OPCODE_TILE): beats_announced += longint'(TILE_BEATS);
        4'(OPCODE_FINISH): finish_cycles.push_back(cycle);
        default: ;
      endcase
    end

    if (fill_valid && fill_ready) begin
      if (beats_taken >= beats_announced)
        fail($sformatf("fill beat %0d accepted with no descriptor waiting for it", beats_taken));
      beats_taken++;
      last_progress = cycle;
      if (first_take_cycle < 0) first_take_cycle = cycle;
      if (fill_tile >= 0) begin
        plan.tile_accept[fill_tile] = cycle;
        plan.tile_wait[fill_tile] = fill_wait;
      end
      if (fill_tile == QUERY_BEAT) begin
        if (cycle - last_query_beat < 2) fail("query beats accepted in consecutive cycles");
        last_query_beat = cycle;
      end
    end else if (fill_valid) begin
      fill_wait++;
    end

    // next descriptor
    if (descriptor_flush) begin
      descriptor_flush = 1'b0;
      descriptor_countdown = -1;
      desc_valid <= 1'b0;
    end else if (!desc_valid || desc_ready) begin
      desc_valid <= 1'b0;
      desc_data <= {$urandom, $urandom};
      if (descriptor_enable && plan.descriptors.size() != 0) begin
        if (descriptor_countdown < 0) begin
          descriptor_countdown = plan.descriptors[0].gap;
          if (chance(descriptor_stall_percent)) descriptor_countdown += pick(1, descriptor_stall_max);
        end
        if (descriptor_countdown == 0) begin
          desc_valid <= 1'b1;
          desc_data <= plan.descriptors[0].data;
          void'(plan.descriptors.pop_front());
          descriptor_countdown = -1;
        end else begin
          descriptor_countdown--;
        end
      end else if (filler_percent > 0 && chance(filler_percent)) begin
        desc_valid <= 1'b1;
        desc_data <= plan.descriptor(chance(10) ? 0 : pick(4, 15), 0, 0);
      end
    end

    // next fill beat
    if (fill_flush) begin
      fill_flush = 1'b0;
      fill_countdown = -1;
      fill_tile = -1;
      fill_valid <= 1'b0;
    end else if (!fill_valid || fill_ready) begin
      fill_valid <= 1'b0;
      fill_tile = -1;
      if (fill_valid) fill_data <= random_beat();
      if (fill_enable && plan.beats.size() != 0) begin
        if (fill_countdown < 0) begin
          fill_countdown = plan.beats[0].gap;
          if (chance(fill_stall_percent)) fill_countdown += pick(1, fill_stall_max);
        end
        if (fill_countdown == 0) begin
          fill_valid <= 1'b1;
          fill_data <= plan.beats[0].data;
          fill_tile = plan.beats[0].tile;
          fill_wait = 0;
          void'(plan.beats.pop_front());
          fill_countdown = -1;
        end else begin
          fill_countdown--;
        end
      end
    end
  end

  // RESULT READY
  int ready_percent = 100;
  bit ready_hold = 1'b0;
  int ready_pause_per_mille = 0;           // chance per cycle of a long low stretch
  int ready_pause_max = 1;
  int ready_pause_left = 0;

  always @(posedge clk) begin
    if (ready_hold) begin
      res_ready <= 1'b0;
    end else if (ready_pause_left > 0) begin
      ready_pause_left--;
      res_ready <= 1'b0;
    end else if (ready_pause_per_mille > 0 && int'($urandom_range(999)) < ready_pause_per_mille) begin
      ready_pause_left = pick(1, ready_pause_max);
      res_ready <= 1'b0;
    end else begin
      res_ready <= chance(ready_percent);
    end
  end

  // RESET WINDOWS AND RESULT CHECKS
  int main_low_edges = 0;
  int main_high_edges = 0;
  int main_last_low = 0;
  bit main_started = 1'b0;                 // the power-on reset has ended
  bit result_held = 1'b0;
  logic [255:0] held_data = '0;
  logic held_last = 1'b0;

  function automatic string mismatch_text(expected_beat_t wanted, logic [255:0] data, logic last);
    string text;
    text = $sformatf("result pair %0d head %0d beat %0d:", wanted.pair, wanted.beat / HEAD_BEATS,
                     wanted.beat % HEAD_BEATS);
    if (last !== wanted.last) text = {text, $sformatf(" res_last %b (expected %b)", last, wanted.last)};
    for (int j = 0; j < LANES; j++)
      if (data[32 * j +: 32] !== wanted.data[32 * j +: 32])
        text = {text, $sformatf(" bits %0d..%0d %h (expected %h)", 32 * j + 31, 32 * j, data[32 * j +: 32],
                                wanted.data[32 * j +: 32])};
    return text;
  endfunction

  always @(posedge clk) begin
    bit quiet;
    expected_beat_t wanted;

    if (!rst_n) begin
      main_low_edges++;
      main_high_edges = 0;
    end else begin
      if (main_high_edges == 0) main_last_low = main_low_edges;
      main_low_edges = 0;
      main_started = 1'b1;
      if (main_high_edges < 1000000) main_high_edges++;
    end

    // No transfer while the main domain is in reset. Flops start random in a netlist simulation, so the
    // power-on reset is given a few more edges to act.
    quiet = (!rst_n && main_low_edges >= (main_started ? RESET_ENTRY_EDGES : RESET_ENTRY_EDGES + 3)) ||
            (rst_n && main_high_edges <= RESET_EXIT_EDGES && main_last_low >= RESET_ENTRY_EDGES);
    if (quiet && (fill_ready !== 1'b0 || desc_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("fill_ready %b, desc_ready %b, res_valid %b at edge %0d sampling rst_n %0b", fill_ready,
                     desc_ready, res_valid, rst_n ? main_high_edges : main_low_edges, rst_n));

    // a waiting beat holds
    if (result_held && rst_n && main_high_edges > 3) begin
      if (!res_valid) fail("res_valid fell before the beat was accepted");
      else if (res_data !== held_data || res_last !== held_last)
        fail("res_data or res_last changed while the beat waited for res_ready");
    end

    // Before the power-on reset has ended, a netlist's flops may hold anything, and no beat is taken.
    if (res_valid && res_ready && main_started) begin
      results_taken++;
      last_progress = cycle;
      result_cycles.push_back(cycle);
      if (plan.results.size() == 0) begin
        fail($sformatf("result beat with none expected: res_last %b res_data %h", res_last, res_data));
      end else begin
        wanted = plan.results.pop_front();
        if (res_data !== wanted.data || res_last !== wanted.last) fail(mismatch_text(wanted, res_data, res_last));
        else beats_checked++;
      end
    end

    result_held = res_valid && !res_ready && rst_n;
    held_data = res_data;
    held_last = res_last;
  end

  // PROGRESS WATCHDOG
  always @(posedge clk) begin
    if (plan.results.size() == 0 && plan.descriptors.size() == 0 && plan.beats.size() == 0 && !desc_valid &&
        !fill_valid) begin
      last_progress = cycle;
    end else if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles: %0d descriptors, %0d fill beats and %0d result beats pending",
                     STALL_LIMIT, plan.descriptors.size() + int'(desc_valid), plan.beats.size() + int'(fill_valid),
                     plan.results.size()));
      finish_run();
    end
  end

  // APB CHECKS
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_reset_seen = 1'b0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_low_edges++;
      apb_high_edges = 0;
      if (apb_low_edges >= 3) apb_reset_seen = 1'b1;
    end else begin
      apb_low_edges = 0;
      if (apb_high_edges < 1000000) apb_high_edges++;
    end

    if (apb_reset_seen && !(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== 32'd0)
      fail($sformatf("apb_prdata is %h outside a read access phase", apb_prdata));
    if (apb_reset_seen && apb_psel && apb_penable) begin
      if (apb_pready !== 1'b1) fail("apb_pready is not 1 in an access phase");

      // an access ending in reset or at the first two edges after it is ignored
      if ((!apb_rst_n || apb_high_edges <= 2) && (apb_prdata !== 32'd0 || apb_pslverr !== 1'b0))
        fail($sformatf("%s of %h ending at edge %0d after apb_rst_n rose was not ignored: apb_prdata %h, apb_pslverr %b",
                       apb_pwrite ? "write" : "read", apb_paddr, apb_high_edges, apb_prdata, apb_pslverr));
    end
  end

  // APB MASTER
  logic [31:0] apb_data = '0;
  logic apb_error = 1'b0;
  longint apb_cycle = 0;                   // clk cycle in which the last transfer completed
  bit apb_in_reset = 1'b0;                 // the last transfer completed with apb_rst_n low

  // Drive APB signals 1 ns after an apb_clk edge, and rst_n on a falling clk edge. Under the Verilator
  // scheduler a clocked process sees a nonblocking write that a test process made at the same edge.
  task automatic apb_step();
    @(posedge apb_clk);
    #1.0;
  endtask

  // Runs one transfer, starting with its setup phase in the current apb_clk cycle
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    apb_step();
    apb_penable = 1'b1;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1) @(posedge apb_clk);
    apb_data = apb_prdata;
    apb_error = apb_pslverr;
    apb_cycle = cycle;
    apb_in_reset = !apb_rst_n;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  task automatic apb_read(input logic [11:0] address);
    apb_step();
    apb_transfer(1'b0, address, 32'd0);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_step();
    apb_transfer(1'b1, address, data);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    apb_read(address);
    if (apb_error !== 1'b0) fail($sformatf("%s: read of %h gave apb_pslverr", what, address));
    if ((apb_data & mask) !== value)
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, address, apb_data, value, mask));
  endtask

  task automatic apb_expect_error(input logic write, input logic [11:0] address);
    logic [31:0] data;
    data = $urandom;
    if (write) apb_write(address, data);
    else apb_read(address);
    if (apb_error !== 1'b1)
      fail($sformatf("%s of %h did not give apb_pslverr", write ? "write" : "read", address));
    if (!write && apb_data !== 32'd0) fail($sformatf("failed read of %h returned %h, not 0", address, apb_data));
  endtask

  task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] data);
    apb_write(address, data);
    if (apb_error !== 1'b0) fail($sformatf("write of %h to %h gave apb_pslverr", data, address));
  endtask

  // Polls STATUS for at most limit reads until the masked value matches
  task automatic apb_poll(input logic [31:0] mask, input logic [31:0] value, input int limit, output bit seen);
    seen = 1'b0;
    for (int i = 0; i < limit && !seen; i++) begin
      apb_read(ADDRESS_STATUS);
      if (apb_error !== 1'b0) fail("read of STATUS gave apb_pslverr");
      seen = (apb_data & mask) == value;
    end
  endtask

  task automatic apb_wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                                 input string what);
    bit seen;
    apb_poll(mask, value, limit, seen);
    if (!seen) fail($sformatf("%s: STATUS stayed %h, expected %h under mask %h", what, apb_data, value, mask));
  endtask

  // SEQUENCING
  task automatic wait_idle();
    while (plan.results.size() != 0 || plan.descriptors.size() != 0 || plan.beats.size() != 0 || desc_valid ||
           fill_valid)
      @(posedge clk);
    repeat (200) @(posedge clk);
  endtask

  // Holds the stimulus for a while once STATUS shows the engine idle, and fails if any macro is enabled
  task automatic check_idle_enables(input string what);
    apb_expect(ADDRESS_STATUS, ENGINE_BUSY | MBIST_BUSY, 32'd0, what);
    @(posedge clk);
    bench_fault_pkg::enabled_count = 0;
    bench_fault_pkg::watch_enables = 1'b1;
    repeat (IDLE_ENABLE_CYCLES) @(posedge clk);
    bench_fault_pkg::watch_enables = 1'b0;
    if (bench_fault_pkg::enabled_count != 0)
      fail($sformatf("%s: %s had ce_in 1 with the engine idle (%0d macro cycles in %0d cycles)", what,
                     bench_fault_pkg::enabled_path, bench_fault_pkg::enabled_count, IDLE_ENABLE_CYCLES));
  endtask

  // Fill beats are counted from the last main reset, so waits are relative
  task automatic wait_beats(longint count);
    longint target;
    target = beats_taken + count;
    while (beats_taken < target) @(posedge clk);
  endtask

  task automatic wait_fill_sent();
    while (plan.beats.size() != 0 || fill_valid) @(posedge clk);
  endtask

  task automatic flush_stimulus();
    plan.flush();
    descriptor_flush = 1'b1;
    fill_flush = 1'b1;
    descriptors_taken = 0;
    beats_taken = 0;
    beats_announced = 0;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        apb_step();
        apb_rst_n = 1'b1;
      end
    join
    repeat (5) @(posedge apb_clk);
    @(posedge clk);
  endtask

  // Drives rst_n low in mid-traffic and drops everything in flight once the reset has taken hold
  task automatic enter_main_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_ENTRY_EDGES + 1) @(posedge clk);
    flush_stimulus();
    @(posedge clk);
  endtask

  // With offer_first set the streams were held back during the reset, and the first descriptor and fill
  // beat are offered in the first cycle with rst_n high.
  task automatic leave_main_reset(input bit offer_first);
    if (offer_first) begin
      @(negedge clk);
      descriptor_stall_percent = 0;
      fill_stall_percent = 0;
      descriptor_enable = 1'b1;
      fill_enable = 1'b1;
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    if (offer_first) check(desc_valid && fill_valid, "bench: streams not offered in the first cycle after reset");
  endtask

  // BIST
  function automatic logic [53:0] map_bit(int position);
    return 54'd1 << position;
  endfunction

  // A fault that names no macro, or more than one, would leave the expected fail map wrong.
  function automatic void place_fault(string fault);
    int count;
    count = bench_fault_pkg::select_fault(fault);
    if (fault.len() != 0 && count != 1)
      fail($sformatf("bench: fault '%s' names %0d macro instances, not one", fault, count));
  endfunction

  // Variants of a BIST run
  localparam int BIST_PLAIN = 0;
  localparam int BIST_DOUBLE_START = 1;    // a second START while the first is still pending
  localparam int BIST_START_IN_RUN = 2;    // a START while the run is in progress
  localparam int BIST_APB_RESET = 3;       // an APB reset during the run

  // One BIST run from the START write to DONE, with a stuck read bit in the named macro
  task automatic run_bist(input string fault, input logic [53:0] expected_map, input int variant,
                          output longint cycles);
    bit seen;
    longint start_cycle;
    logic [31:0] status;

    place_fault(fault);
    bench_fault_pkg::fault_bit = $urandom;
    bench_fault_pkg::fault_value = 1'($urandom);
    apb_write_ok(ADDRESS_MBIST_CTRL, 32'h1);
    start_cycle = apb_cycle;
    if (variant == BIST_DOUBLE_START) begin
      apb_transfer(1'b1, ADDRESS_MBIST_CTRL, 32'h1);
      check(apb_error === 1'b0, "second START write gave apb_pslverr");
    end

    apb_poll(MBIST_BUSY, MBIST_BUSY, 20, seen);
    if (!seen) fail($sformatf("START with the engine idle did not set MBIST_BUSY (STATUS %h)", apb_data));
    check((apb_data & (MBIST_DONE | MBIST_REFUSED | ENGINE_BUSY)) == 0, $sformatf("STATUS %h during BIST", apb_data));
    apb_expect(ADDRESS_FAIL0, 32'hFFFF_FFFF, 32'd0, "MBIST_FAIL0 during BIST");
    apb_expect(ADDRESS_FAIL1, 32'hFFFF_FFFF, 32'd0, "MBIST_FAIL1 during BIST");

    case (variant)
      BIST_START_IN_RUN: begin
        apb_write_ok(ADDRESS_MBIST_CTRL, 32'h1);
        apb_wait_status(MBIST_REFUSED, MBIST_REFUSED, 20, "START during a BIST run");
        check((apb_data & MBIST_BUSY) != 0, $sformatf("STATUS %h: the run stopped after a START during it", apb_data));
        apb_write_ok(ADDRESS_STATUS_CLEAR, MBIST_REFUSED);
      end
      BIST_APB_RESET: begin
        repeat (100) @(posedge apb_clk);
        apb_step();
        apb_rst_n = 1'b0;
        repeat (7) @(posedge apb_clk);
        apb_step();
        apb_rst_n = 1'b1;
        repeat (4) @(posedge apb_clk);
      end
      default: ;
    endcase

    seen = 1'b0;
    for (int i = 0; i < 3000 && !seen; i++) begin
      apb_read(ADDRESS_STATUS);
      seen = (apb_data & MBIST_DONE) != 0;
      if (!seen && (apb_data & MBIST_REFUSED) != 0) fail($sformatf("STATUS %h: MBIST_REFUSED during BIST", apb_data));
    end
    cycles = apb_cycle - start_cycle;
    status = apb_data;
    if (!seen) fail("BIST did not finish");
    check((status & (MBIST_BUSY | MBIST_REFUSED | ENGINE_BUSY)) == 0, $sformatf("STATUS %h after BIST", status));
    check(((status & MBIST_FAIL) != 0) == (expected_map != 0),
          $sformatf("MBIST_FAIL in STATUS %h, expected fail map %h", status, expected_map));
    apb_expect(ADDRESS_FAIL0, 32'hFFFF_FFFF, expected_map[31:0], $sformatf("MBIST_FAIL0 with fault '%s'", fault));
    apb_expect(ADDRESS_FAIL1, 32'hFFFF_FFFF, {10'd0, expected_map[53:32]},
               $sformatf("MBIST_FAIL1 with fault '%s'", fault));
    bench_fault_pkg::fault_path = "";
  endtask

  // TESTS
  // Sustained traffic with the fill stream saturated
  task automatic test_workload();
    int lanes;
    int samples;
    int head_tile_cycles;
    longint longest;
    longint interval;

    power_on_reset();
    apb_expect(ADDRESS_INFO, 32'hFFFF_FFFF, INFO_VALUE, "INFO");
    lanes = int'(apb_data[7:0]);
    $display("FIGURE lanes %0d", lanes);

    for (int pair = 0; pair < 2; pair++) begin
      plan.make_query(1'b0);
      plan.send_query();
      for (int k = 0; k < 4; k++)
        for (int bank = 0; bank < BANKS; bank++) begin
          plan.make_tile(16, 0.12 * real'((bank + k + pair) % 4) - 0.18, PAD_HIGH);
          plan.send_tile(bank, 16);
        end
      plan.send_finish();
    end
    wait_idle();

    // steady state: consecutive tiles of one bank whose first beats both waited for a free buffer
    longest = 0;
    samples = 0;
    for (int a = 0; a < plan.tile_bank.size(); a++)
      for (int b = a + 1; b < plan.tile_bank.size(); b++)
        if (plan.tile_bank[b] == plan.tile_bank[a] && plan.tile_pair[b] == plan.tile_pair[a] &&
            plan.tile_index[b] == plan.tile_index[a] + 1 && plan.tile_index[a] >= 2 && plan.tile_wait[a] > 16 &&
            plan.tile_wait[b] > 16) begin
          interval = plan.tile_accept[b] - plan.tile_accept[a];
          $display("bank %0d, pair %0d, tiles %0d and %0d: first beats accepted %0d cycles apart", plan.tile_bank[a],
                   plan.tile_pair[a], plan.tile_index[a], plan.tile_index[b], interval);
          if (interval > longest) longest = interval;
          samples++;
        end
    if (samples == 0) fail("no two consecutive tiles of a bank were limited by free buffers");
    head_tile_cycles = int'((longest + 1) / 2);
    $display("FIGURE head_tile_cycles %0d", head_tile_cycles);
    check(head_tile_cycles * lanes <= LANE_CYCLE_GOAL,
          $sformatf("%0d cycles per head per tile at %0d lanes is above %0d lane cycles", head_tile_cycles, lanes,
                    LANE_CYCLE_GOAL));
    check_idle_enables("macro enables after the workload");
  endtask

  // BIST runs, clean and with faults
  task automatic test_mbist();
    longint cycles;
    longint clean_cycles;
    int latent;

    power_on_reset();
    apb_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, MAIN_ACTIVE, "STATUS after reset");

    run_bist("", '0, BIST_PLAIN, clean_cycles);
    $display("FIGURE bist_cycles %0d", clean_cycles);
    check(clean_cycles <= BIST_CYCLE_LIMIT, $sformatf("BIST took %0d cycles", clean_cycles));

    run_bist("u_bank_se.u_acc1.u_macro", map_bit(13 * 3 + 12), BIST_DOUBLE_START, cycles);
    run_bist("u_bank_nw.u_latent0.u_macro", map_bit(0), BIST_APB_RESET, cycles);
    run_bist("u_bank_sw.u_query.u_macro", map_bit(13 * 2 + 10), BIST_START_IN_RUN, cycles);
    check(cycles < clean_cycles + 300, $sformatf("BIST with a refused START in it took %0d cycles", cycles));
    latent = pick(1, 9);
    run_bist($sformatf("u_bank_ne.u_latent%0d.u_macro", latent), map_bit(13 + latent), BIST_PLAIN, cycles);
    run_bist("u_stage1.u_macro", map_bit(53), BIST_PLAIN, cycles);

    // traffic after BIST leaves the fail map alone
    ready_percent = 80;
    plan.make_query(1'b0);
    plan.send_query();
    for (int bank = 0; bank < BANKS; bank++) begin
      plan.make_tile(16 - 3 * bank, plan.random_center(), PAD_HIGH);
      plan.send_tile(bank, 16 - 3 * bank);
    end
    plan.send_finish();
    wait_idle();
    apb_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, MAIN_ACTIVE | MBIST_DONE | MBIST_FAIL, "STATUS after BIST and traffic");
    apb_expect(ADDRESS_FAIL0, 32'hFFFF_FFFF, 32'd0, "MBIST_FAIL0 held after traffic");
    apb_expect(ADDRESS_FAIL1, 32'hFFFF_FFFF, 32'h0020_0000, "MBIST_FAIL1 held after traffic");
    check_idle_enables("macro enables after BIST and traffic");
  endtask

  // Main reset alone in mid-traffic, during the result, during BIST and against a START
  bit apb_side_done = 1'b0;
  localparam logic [31:0] MAIN_BITS = ENGINE_BUSY | MBIST_BUSY | MBIST_DONE | MBIST_FAIL | DESC_ERROR;
  localparam int CLEAR_RESET_CYCLES = 12;
  localparam int CLEAR_OFFSET_STEPS = 10;      // resets from 0 to 18 ns after a DESC_ERROR clear took effect

  // Releases rst_n with an unknown opcode offered from the first cycle, so that it is taken at edge 4
  task automatic release_with_error(input string what);
    longint taken;
    int edges;

    taken = descriptors_taken;
    plan.send_illegal(pick(4, 15));
    @(negedge clk);
    descriptor_enable = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    while (descriptors_taken == taken && edges < 40) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
    end
    check(edges == 4, $sformatf("bench: %s: the unknown opcode was taken at edge %0d after rst_n rose, not 4", what,
                                edges));
  endtask

  // No clear from before the reset may act on the error taken at edge 4.
  task automatic error_after_reset(input string what);
    bit seen;

    release_with_error(what);
    apb_poll(MAIN_ACTIVE, MAIN_ACTIVE, 20, seen);
    check(seen, $sformatf("%s: MAIN_ACTIVE did not return after main reset", what));
    check((apb_data & DESC_ERROR) != 0,
          $sformatf("%s: STATUS %h at the first read with MAIN_ACTIVE, DESC_ERROR lost for an error at edge 4", what,
                    apb_data));
    repeat (20) @(posedge apb_clk);
    apb_expect(ADDRESS_STATUS, MAIN_ACTIVE | DESC_ERROR, MAIN_ACTIVE | DESC_ERROR,
               $sformatf("%s, 20 APB cycles later", what));
  endtask

  // rst_n falls offset_ns after the apb_clk edge at which the clear took effect. Up to about 10 ns the main
  // domain is in reset before the request reaches it, and later its acknowledge is still crossing back.
  task automatic clear_into_reset(input real offset_ns);
    string what;

    what = $sformatf("DESC_ERROR clear with rst_n falling %0.1f ns after the write", offset_ns);
    descriptor_enable = 1'b0;
    fork
      apb_write_ok(ADDRESS_STATUS_CLEAR, DESC_ERROR);
      begin
        wait (apb_psel && apb_penable && apb_pwrite && apb_paddr == ADDRESS_STATUS_CLEAR);
        @(posedge apb_clk);
        #(offset_ns);
        @(negedge clk);
        rst_n = 1'b0;
      end
    join
    repeat (RESET_ENTRY_EDGES + 1) @(posedge clk);
    flush_stimulus();
    repeat (CLEAR_RESET_CYCLES - RESET_ENTRY_EDGES - 2) @(posedge clk);
    error_after_reset(what);
  endtask

  // apb_clk stops once the clear request is launched, so the APB side never sees MAIN_ACTIVE = 0 and the
  // request line stays high across the main reset. DESC_ERROR reads 0 until the acknowledge has returned
  // after the restart, so the bench polls for it.
  localparam int CLOCK_STOP_CYCLES = 128;      // stretched apb_clk low phase, in clk cycles
  localparam int STOPPED_AFTER_CYCLES = 64;    // clk cycles after the error with apb_clk still stopped

  task automatic clear_across_stopped_clock();
    string what;
    bit seen;

    what = "DESC_ERROR clear held across a main reset with apb_clk stopped";

    // no error pending
    descriptor_enable = 1'b0;
    apb_write_ok(ADDRESS_STATUS_CLEAR, DESC_ERROR);
    repeat (10) @(posedge apb_clk);
    apb_expect(ADDRESS_STATUS, MAIN_ACTIVE | DESC_ERROR, MAIN_ACTIVE, $sformatf("%s, before the clear", what));

    // clear launched, then apb_clk stopped
    apb_write_ok(ADDRESS_STATUS_CLEAR, DESC_ERROR);
    @(posedge apb_clk);
    #1.0;
    apb_slip_ns = real'(CLOCK_STOP_CYCLES) * period_ns;
    @(negedge apb_clk);
    repeat (8) @(posedge clk);

    // main reset and a new error
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_ENTRY_EDGES + 1) @(posedge clk);
    flush_stimulus();
    repeat (CLEAR_RESET_CYCLES - RESET_ENTRY_EDGES - 2) @(posedge clk);
    release_with_error(what);
    repeat (STOPPED_AFTER_CYCLES) @(posedge clk);
    check(apb_slip_ns > 0.0, $sformatf("bench: %s: apb_clk ran again within %0d cycles after the error", what,
                                       STOPPED_AFTER_CYCLES));

    // error kept once apb_clk runs
    apb_poll(MAIN_ACTIVE, MAIN_ACTIVE, 20, seen);
    check(seen, $sformatf("%s: MAIN_ACTIVE did not read 1 after apb_clk restarted", what));
    apb_poll(MAIN_ACTIVE | DESC_ERROR, MAIN_ACTIVE | DESC_ERROR, 10, seen);
    check(seen, $sformatf("%s: STATUS %h after 10 reads, DESC_ERROR lost for an error at edge 4", what, apb_data));
    repeat (20) @(posedge apb_clk);
    apb_expect(ADDRESS_STATUS, MAIN_ACTIVE | DESC_ERROR, MAIN_ACTIVE | DESC_ERROR,
               $sformatf("%s, 20 APB cycles later", what));
  endtask

  task automatic test_reset_main();
    longint base;
    longint cycles;
    bit seen;
    int reads;

    power_on_reset();
    ready_percent = 80;

    // main-domain status that the reset must clear
    plan.send_illegal(pick(4, 15));
    while (descriptors_taken < 1) @(posedge clk);
    apb_wait_status(DESC_ERROR, DESC_ERROR, 20, "DESC_ERROR after an illegal opcode");
    run_bist("u_bank_sw.u_acc0.u_macro", map_bit(13 * 2 + 11), BIST_PLAIN, cycles);

    // reset while tiles stream in and compute, with the next pair offered throughout the reset
    plan.send_full_pair(2);
    wait_beats(QUERY_BEATS + 5 * TILE_BEATS + pick(0, 300));
    apb_side_done = 1'b0;
    fork
      begin
        enter_main_reset();
        plan.make_query(1'b0);
        plan.send_query();
        for (int bank = 0; bank < BANKS; bank++) begin
          plan.make_tile(16 - 4 * bank, plan.random_center(), PAD_HIGH);
          plan.send_tile(bank, 16 - 4 * bank);
        end
        plan.send_finish();
        wait (apb_side_done);
        leave_main_reset(1'b0);
      end
      begin
        wait (!rst_n);
        apb_expect(ADDRESS_INFO, 32'hFFFF_FFFF, INFO_VALUE, "INFO during main reset");
        apb_wait_status(MAIN_ACTIVE, 32'd0, 20, "MAIN_ACTIVE during main reset");
        check((apb_data & MAIN_BITS) == 0, $sformatf("STATUS %h during main reset: main-domain bits set", apb_data));
        apb_expect(ADDRESS_FAIL0, 32'hFFFF_FFFF, 32'd0, "MBIST_FAIL0 during main reset");
        apb_expect(ADDRESS_FAIL1, 32'hFFFF_FFFF, 32'd0, "MBIST_FAIL1 during main reset");
        apb_write_ok(ADDRESS_MBIST_CTRL, 32'h1);
        apb_wait_status(MBIST_REFUSED, MBIST_REFUSED, 10, "START during main reset");
        check((apb_data & MAIN_BITS) == 0, $sformatf("STATUS %h after START during main reset", apb_data));
        apb_write_ok(ADDRESS_STATUS_CLEAR, MBIST_REFUSED);
        apb_wait_status(MBIST_REFUSED, 32'd0, 10, "STATUS_CLEAR of MBIST_REFUSED during main reset");
        apb_side_done = 1'b1;
      end
    join
    apb_poll(MAIN_ACTIVE, MAIN_ACTIVE, 20, seen);
    check(seen, "MAIN_ACTIVE did not return after main reset");
    check((apb_data & (MBIST_DONE | MBIST_FAIL | DESC_ERROR)) == 0,
          $sformatf("STATUS %h after main reset: MBIST_DONE, MBIST_FAIL or DESC_ERROR kept", apb_data));
    wait_idle();

    // reset while the result leaves, then the next pair offered in the first cycle after it
    ready_percent = 100;
    plan.send_full_pair(1);
    base = results_taken;
    while (results_taken < base + 20 + pick(0, 80)) @(posedge clk);
    descriptor_enable = 1'b0;
    fill_enable = 1'b0;
    enter_main_reset();
    plan.send_full_pair(1);
    repeat (30) @(posedge clk);
    leave_main_reset(1'b1);
    wait_idle();

    // reset during a BIST run aborts it
    apb_write_ok(ADDRESS_MBIST_CTRL, 32'h1);
    apb_wait_status(MBIST_BUSY, MBIST_BUSY, 20, "START with the engine idle");
    repeat (pick(200, 3000)) @(posedge clk);
    enter_main_reset();
    apb_wait_status(MAIN_ACTIVE, 32'd0, 20, "MAIN_ACTIVE during main reset");
    check((apb_data & MAIN_BITS) == 0, $sformatf("STATUS %h during main reset in BIST", apb_data));
    leave_main_reset(1'b0);
    apb_wait_status(MAIN_ACTIVE, MAIN_ACTIVE, 20, "MAIN_ACTIVE after main reset");
    repeat (2000) @(posedge clk);
    apb_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, MAIN_ACTIVE, "STATUS after a main reset cut a BIST run");
    apb_expect(ADDRESS_FAIL0, 32'hFFFF_FFFF, 32'd0, "MBIST_FAIL0 after a main reset cut a BIST run");
    apb_expect(ADDRESS_FAIL1, 32'hFFFF_FFFF, 32'd0, "MBIST_FAIL1 after a main reset cut a BIST run");

    // START written as the main domain enters reset
    fork
      apb_write(ADDRESS_MBIST_CTRL, 32'h1);
      begin
        wait (apb_psel && apb_penable);
        #6.0;
        @(negedge clk);
        rst_n = 1'b0;
      end
    join
    apb_wait_status(MBIST_REFUSED, MBIST_REFUSED, 20, "START as the main domain entered reset");
    check((apb_data & MAIN_BITS) == 0, $sformatf("STATUS %h after START into main reset", apb_data));
    repeat (RESET_ENTRY_EDGES + 1) @(posedge clk);
    flush_stimulus();
    repeat (200) @(posedge clk);
    leave_main_reset(1'b0);
    apb_wait_status(MAIN_ACTIVE, MAIN_ACTIVE, 20, "MAIN_ACTIVE after main reset");
    apb_write_ok(ADDRESS_STATUS_CLEAR, MBIST_REFUSED);
    apb_wait_status(MBIST_REFUSED, 32'd0, 10, "STATUS_CLEAR of MBIST_REFUSED");
    run_bist("", '0, BIST_PLAIN, cycles);

    plan.send_full_pair(1);
    wait_idle();

    // DESC_ERROR clear written while STATUS shows the main domain in reset
    descriptor_enable = 1'b0;
    enter_main_reset();
    reads = 0;
    for (int i = 0; i < 20 && reads < 2; i++) begin
      apb_read(ADDRESS_STATUS);
      reads = ((apb_data & MAIN_ACTIVE) == 0) ? reads + 1 : 0;
    end
    check(reads == 2, "MAIN_ACTIVE did not read 0 during main reset");
    apb_write_ok(ADDRESS_STATUS_CLEAR, DESC_ERROR);
    error_after_reset("DESC_ERROR clear written during main reset");

    // DESC_ERROR clear still crossing as the main domain enters reset
    for (int step = 0; step < CLEAR_OFFSET_STEPS; step++) clear_into_reset(2.0 * real'(step));

    // DESC_ERROR clear held across a main reset while apb_clk is stopped
    clear_across_stopped_clock();
  endtask

  // APB reset alone in mid-traffic, during the result and twice with the engine idle. Accesses that end in
  // reset or at the first two edges after it must be ignored, which the APB checks above enforce.
  bit apb_write_done = 1'b0;

  task automatic apb_reset_pulse(input int cycles);
    apb_step();
    apb_rst_n = 1'b0;
    repeat (cycles - 1) @(posedge apb_clk);
    apb_step();
    apb_rst_n = 1'b1;
  endtask

  task automatic test_reset_apb();
    longint transfers;
    longint base;
    bit seen;

    power_on_reset();
    ready_percent = 70;
    descriptor_stall_percent = 10;
    descriptor_stall_max = 4;
    fill_stall_percent = 10;
    fill_stall_max = 4;

    plan.send_illegal(pick(4, 15));
    while (descriptors_taken < 1) @(posedge clk);
    apb_wait_status(DESC_ERROR, DESC_ERROR, 20, "DESC_ERROR after an illegal opcode");
    plan.send_full_pair(2);
    plan.send_full_pair(2);

    // reset 1 while fill beats stream, with accesses during it
    wait_beats(QUERY_BEATS + 100);
    transfers = descriptors_taken + beats_taken + results_taken;
    apb_step();
    apb_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    apb_write(ADDRESS_STATUS_CLEAR, DESC_ERROR);
    apb_read(ADDRESS_INFO);
    apb_write(ADDRESS_MBIST_CTRL, 32'h1);
    apb_read(12'h0FC);
    repeat (4) @(posedge apb_clk);
    apb_step();
    check(descriptors_taken + beats_taken + results_taken > transfers, "main traffic stopped during the APB reset");
    apb_rst_n = 1'b1;

    // setup phase at edge 1 after the reset is ignored, the next at edge 3 is served
    apb_transfer(1'b0, ADDRESS_STATUS, 32'd0);
    apb_transfer(1'b0, ADDRESS_STATUS, 32'd0);
    check(apb_error === 1'b0 && (apb_data & (MAIN_ACTIVE | ENGINE_BUSY | DESC_ERROR | MBIST_BUSY | MBIST_REFUSED)) ==
          (MAIN_ACTIVE | ENGINE_BUSY | DESC_ERROR),
          $sformatf("first served read of STATUS after the APB reset gave %h (apb_pslverr %b)", apb_data, apb_error));

    // reset 2 while the result leaves, with a write in the first cycle after it
    base = results_taken;
    while (results_taken < base + 10 + pick(0, 60)) @(posedge clk);
    transfers = descriptors_taken + beats_taken + results_taken;
    apb_reset_pulse(10);
    apb_transfer(1'b1, ADDRESS_STATUS_CLEAR, DESC_ERROR);
    apb_transfer(1'b0, ADDRESS_STATUS, 32'd0);
    check(descriptors_taken + beats_taken + results_taken > transfers, "main traffic stopped during the APB reset");
    check(apb_error === 1'b0 && (apb_data & (MAIN_ACTIVE | DESC_ERROR)) == (MAIN_ACTIVE | DESC_ERROR),
          $sformatf("STATUS %h after an ignored STATUS_CLEAR right after the APB reset", apb_data));
    apb_transfer(1'b1, ADDRESS_STATUS_CLEAR, DESC_ERROR);
    check(apb_error === 1'b0, "STATUS_CLEAR write gave apb_pslverr");
    apb_expect(ADDRESS_STATUS, DESC_ERROR, 32'd0, "DESC_ERROR read after its clear");
    wait_idle();

    // reset 3 with the engine idle and a START written during it
    apb_step();
    apb_rst_n = 1'b0;
    repeat (2) @(posedge apb_clk);
    apb_write(ADDRESS_MBIST_CTRL, 32'h1);
    repeat (2) @(posedge apb_clk);
    apb_step();
    apb_rst_n = 1'b1;
    repeat (60) @(posedge apb_clk);
    apb_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, MAIN_ACTIVE, "STATUS after a START written during the APB reset");

    // reset 4 with the engine idle, then a START with its setup phase at edge 3
    apb_reset_pulse(5);
    repeat (1) @(posedge apb_clk);
    apb_step();
    apb_transfer(1'b1, ADDRESS_MBIST_CTRL, 32'h1);
    apb_wait_status(MBIST_DONE, MBIST_DONE, 3000, "BIST started at edge 3 after the APB reset");
    check((apb_data & (MBIST_FAIL | MBIST_REFUSED)) == 0, $sformatf("STATUS %h after BIST", apb_data));

    plan.send_full_pair(1);
    wait_idle();
    apb_poll(ENGINE_BUSY, 32'd0, 20, seen);
    check(seen, $sformatf("ENGINE_BUSY still set with the engine idle (STATUS %h)", apb_data));
  endtask

  // Back-pressure on every stream
  task automatic test_backpressure();
    power_on_reset();
    ready_percent = 50;
    ready_pause_per_mille = 4;
    ready_pause_max = 300;
    descriptor_stall_percent = 30;
    descriptor_stall_max = 40;
    fill_stall_percent = 15;
    fill_stall_max = 12;

    plan.send_random_pair(pick(2, 4), 40);
    plan.send_random_pair(pick(2, 4), 40);
    while (results_taken == 0) @(posedge clk);

    // the result of the first pair waits while the next pairs load and finish, as far as the engine lets them
    ready_hold = 1'b1;
    plan.send_random_pair(pick(2, 3), 40);
    plan.send_random_pair(pick(2, 3), 40);
    for (int i = 0; i < 15000 && (plan.beats.size() != 0 || fill_valid); i++) @(posedge clk);
    repeat (2000) @(posedge clk);
    ready_hold = 1'b0;

    plan.send_random_pair(pick(1, 4), 40);
    plan.send_random_pair(pick(1, 4), 40);
    wait_idle();
  endtask

  // Partial tiles and banks without tokens
  task automatic test_partial();
    int counts [BANKS][2];
    int dropped_tile;

    power_on_reset();
    ready_percent = 90;
    counts = '{'{3, 16}, '{1, 20}, '{15, 7}, '{31, 2}};

    // partial tiles and counts above 16
    plan.make_query(1'b0);
    plan.send_query();
    for (int k = 0; k < 2; k++)
      for (int bank = 0; bank < BANKS; bank++) begin
        plan.make_tile(counts[bank][k], plan.random_center(), PAD_HIGH);
        plan.send_tile(bank, counts[bank][k]);
      end
    plan.send_finish();

    // ne gets no tile, sw only a count-0 tile, nw a count-0 tile before its first real one
    plan.make_query(1'b0);
    plan.send_query();
    plan.make_tile(0, 0.0, PAD_HIGH);
    plan.send_tile(0, 0);
    plan.make_tile(9, plan.random_center(), PAD_HIGH);
    plan.send_tile(0, 9);
    plan.make_tile(0, 0.0, PAD_RANDOM);
    plan.send_tile(2, 0);
    plan.make_tile(16, plan.random_center(), PAD_HIGH);
    plan.send_tile(3, 16);
    plan.make_tile(5, plan.random_center(), PAD_HIGH);
    plan.send_tile(3, 5);
    plan.make_tile(0, 0.0, PAD_HIGH);
    plan.send_tile(3, 0);
    plan.send_finish();

    // a single tile after pairs that used every bank
    plan.make_query(1'b0);
    plan.send_query();
    plan.make_tile(6, plan.random_center(), PAD_HIGH);
    plan.send_tile(2, 6);
    plan.send_finish();

    // a count-0 tile alone, so no bank takes part
    plan.make_query(1'b0);
    plan.send_query();
    plan.make_tile(0, 0.0, PAD_HIGH);
    plan.send_tile(1, 0);
    plan.send_finish();

    // QUERY and FINISH alone, then a FINISH with no pair open
    plan.make_query(1'b0);
    plan.send_query();
    plan.send_finish();
    plan.send_finish();

    // a count-0 tile behind two tiles that fill both buffers of its bank is taken without waiting
    plan.make_query(1'b0);
    plan.send_query();
    for (int k = 0; k < 2; k++) begin
      plan.make_tile(16, plan.random_center(), PAD_HIGH);
      plan.send_tile(0, 16);
    end
    dropped_tile = plan.tile_bank.size();
    plan.make_tile(0, 0.0, PAD_HIGH);
    plan.send_tile(0, 0);
    plan.make_tile(16, plan.random_center(), PAD_HIGH);
    plan.send_tile(1, 16);
    plan.send_finish();

    // one valid token in every bank
    plan.make_query(1'b0);
    plan.send_query();
    for (int bank = 0; bank < BANKS; bank++) begin
      plan.make_tile(1, plan.random_center(), PAD_HIGH);
      plan.send_tile(bank, 1);
    end
    plan.send_finish();

    // a pair opened by a count-0 TILE, on the queries already loaded
    plan.make_tile(0, 0.0, PAD_HIGH);
    plan.send_tile(1, 0);
    plan.make_tile(12, plan.random_center(), PAD_HIGH);
    plan.send_tile(1, 12);
    plan.send_finish();
    wait_idle();
    check(plan.tile_wait[dropped_tile] < 100,
          $sformatf("first beat of a count-0 tile waited %0d cycles for a full bank", plan.tile_wait[dropped_tile]));
  endtask

  // Extreme values
  task automatic test_extreme();
    int zero_place [VALUE_LENGTH];
    bit zero_mask [VALUE_LENGTH];
    bit high [HEADS];
    bit below [HEADS];
    int level [HEADS];
    int count;

    power_on_reset();
    ready_percent = 60;

    // extreme query, extreme keys
    plan.make_query(1'b1);
    plan.send_query();
    plan.make_extreme_tile(EXTREME_RANDOM);
    plan.send_tile(0, 16);
    plan.make_extreme_tile(EXTREME_NAN);
    plan.send_tile(0, 9);
    plan.make_extreme_tile(EXTREME_LOW);
    plan.send_tile(1, 16);
    plan.make_extreme_tile(EXTREME_HIGH);
    plan.send_tile(1, 16);
    plan.make_extreme_tile(EXTREME_TINY);
    plan.send_tile(2, 16);
    plan.make_extreme_tile(EXTREME_RANDOM);
    plan.send_tile(2, 5);
    plan.make_extreme_tile(EXTREME_HIGH);
    plan.send_tile(3, 13);
    plan.send_finish();

    // ordinary query, banks whose maxima lie far apart
    plan.make_query(1'b0);
    plan.send_query();
    plan.make_tile(16, -0.3, PAD_HIGH);
    plan.send_tile(0, 16);
    plan.make_extreme_tile(EXTREME_HIGH);
    plan.send_tile(1, 16);
    plan.make_tile(16, 0.3, PAD_HIGH);
    plan.send_tile(2, 16);
    plan.make_extreme_tile(EXTREME_LOW);
    plan.send_tile(3, 16);
    plan.send_finish();

    // maxima that move by tens to hundreds between tiles of one bank, and between banks
    plan.make_query(1'b0);
    plan.send_query();
    for (int bank = 0; bank < BANKS; bank++) begin
      plan.make_tile(16, 0.0, PAD_HIGH);
      plan.send_tile(bank, 16);
      plan.make_tile(16, 0.35, PAD_HIGH);
      plan.scale_tile(bank);
      plan.send_tile(bank, 16);
      plan.make_tile(16, 0.3, PAD_HIGH);
      plan.scale_tile(3 - bank);
      plan.send_tile(bank, 16);
    end
    plan.send_finish();

    // zero queries, so that every valid token has the same weight
    plan.make_zero_query();
    plan.send_query();
    for (int bank = 0; bank < BANKS; bank++) begin
      plan.make_extreme_tile((bank == 0) ? EXTREME_RANDOM : EXTREME_NAN);
      plan.send_tile(bank, 3 + 4 * bank);
    end
    plan.send_finish();

    // Exact zeros in the banks at the largest scale. A zero term taken for a live one would be aligned to
    // the largest exponent and lost unless that is below 27, so the other banks' values opposite the
    // zeros are shifted down that far. nw, ne and sw lead head 0 and are zero where se is not, and se
    // leads head 1 and is zero where the others are not.
    plan.make_rotary_query();
    plan.send_query();
    for (int i = 0; i < VALUE_LENGTH; i++) zero_place[i] = pick(0, 2);
    for (int bank = 0; bank < BANKS; bank++) begin
      high[0] = bank != 3;
      high[1] = bank == 3;
      for (int i = 0; i < VALUE_LENGTH; i++) zero_mask[i] = zero_place[i] == ((bank == 3) ? 2 : 1);
      count = (bank == 1) ? 11 : 16;
      plan.make_masked_tile(high, zero_mask, count);
      plan.send_tile(bank, count);
    end
    plan.send_finish();

    // score products at the clamp
    plan.make_clamp_query();
    plan.send_query();
    for (int bank = 0; bank < BANKS; bank++) begin
      plan.make_clamp_tile();
      plan.send_tile(bank, 16);
    end
    plan.send_finish();

    // Maxima a few steps from zero. In head 0 every bank ends below zero, nw highest at m = -1, which the
    // result carries as M. In head 1 only sw ends above zero (m = 1), and the other banks' rows enter the
    // sum scaled by 2^-2 to 2^-16.
    plan.make_rotary_query();
    plan.send_query();
    for (int bank = 0; bank < BANKS; bank++) begin
      below[0] = 1'b1;
      below[1] = bank != 2;
      level[0] = 127 + bank;
      level[1] = (bank == 2) ? 126 : 127 + bank;
      count = (bank == 1) ? 11 : 16;
      plan.make_level_tile(below, level, count);
      plan.send_tile(bank, count);
    end
    plan.send_finish();
    wait_idle();
  endtask

  // Pairs back to back
  task automatic test_back_to_back();
    power_on_reset();
    ready_percent = 100;

    plan.send_full_pair(1);

    plan.make_query(1'b0);
    plan.send_query();
    for (int bank = 0; bank < 2; bank++) begin
      plan.make_tile(16, plan.random_center(), PAD_HIGH);
      plan.send_tile(bank, 16);
    end
    plan.make_query(1'b0);
    plan.send_query();
    for (int bank = 0; bank < BANKS; bank++) begin
      plan.make_tile(14, plan.random_center(), PAD_HIGH);
      plan.send_tile(bank, 14);
    end
    plan.send_finish();

    plan.make_query(1'b0);
    plan.send_query();
    for (int bank = 0; bank < 3; bank++) begin
      plan.make_tile(16, plan.random_center(), PAD_HIGH);
      plan.send_tile(bank, 16);
    end
    plan.make_tile(16, plan.random_center(), PAD_HIGH);
    plan.send_tile(3, 16, 6, 3000);
    plan.send_finish();

    plan.make_tile(16, plan.random_center(), PAD_HIGH);
    plan.send_tile(2, 16);
    plan.make_tile(11, plan.random_center(), PAD_HIGH);
    plan.send_tile(0, 11);
    plan.send_finish();

    plan.make_query(1'b0);
    plan.send_query();
    plan.make_tile(16, plan.random_center(), PAD_HIGH);
    plan.send_tile(1, 16);
    plan.send_finish();
    wait_idle();

    // a QUERY queued behind another, plain and with unknown opcodes between them
    for (int variant = 0; variant < 2; variant++) begin
      plan.make_query(1'b0);
      plan.send_query();
      if (variant == 1) begin
        plan.send_illegal(0);
        plan.send_illegal(pick(4, 15));
      end
      plan.make_query(1'b0);
      plan.send_query();
      plan.make_tile(16, plan.random_center(), PAD_HIGH);
      plan.send_tile(pick(0, BANKS - 1), 16);
      plan.send_finish();
      wait_idle();
    end
  endtask

  // START RACES
  localparam int RACE_STARTS = 40;
  localparam int RACE_RUNS = 8;            // accepted starts, each a full BIST run
  localparam real APB_PERIOD_NS = 10.0;

  // Offers illegal opcodes at random, then a FINISH from offset cycles after the START write. A FINISH
  // accepted after the write keeps the engine busy until its 130 result beats have left, which is
  // later than STATUS first shows the outcome. If the start was accepted, the FINISH must therefore
  // wait for the end of the run, and so must any descriptor offered once STATUS shows MBIST_BUSY.
  task automatic start_race(input int offset, output bit accepted);
    longint write_cycle;
    longint outcome_cycle;
    longint busy_cycle;
    longint run_end;
    int status_lag;
    int first_descriptor;
    bit seen;

    filler_percent = pick(20, 50);
    repeat (pick(10, 40)) @(posedge clk);
    apb_slip_ns = real'($urandom_range(999)) * period_ns / 1000.0;
    first_descriptor = descriptor_cycles.size();
    apb_write_ok(ADDRESS_MBIST_CTRL, 32'h1);
    write_cycle = apb_cycle;

    fork
      begin
        while (cycle < write_cycle + longint'(offset) - 2) @(negedge clk);
        filler_percent = 0;
        while (cycle < write_cycle + longint'(offset)) @(negedge clk);
        plan.send_finish();
      end
      begin
        seen = 1'b0;
        accepted = 1'b0;
        for (int i = 0; i < 20 && !seen; i++) begin
          apb_read(ADDRESS_STATUS);
          accepted = (apb_data & MBIST_BUSY) != 0;
          seen = accepted || (apb_data & MBIST_REFUSED) != 0;
        end
        outcome_cycle = apb_cycle;
        if (!seen) fail($sformatf("START written in cycle %0d: STATUS stayed %h", write_cycle, apb_data));
        else check((apb_data & (MBIST_BUSY | MBIST_REFUSED)) != (MBIST_BUSY | MBIST_REFUSED),
                   $sformatf("START written in cycle %0d: STATUS %h", write_cycle, apb_data));
      end
    join

    if (accepted) begin
      busy_cycle = outcome_cycle;
      seen = 1'b0;
      for (int i = 0; i < 3000 && !seen; i++) begin
        apb_read(ADDRESS_STATUS);
        if ((apb_data & MBIST_BUSY) != 0) busy_cycle = apb_cycle;
        seen = (apb_data & MBIST_DONE) != 0;
      end
      check(seen && (apb_data & (MBIST_BUSY | MBIST_FAIL | MBIST_REFUSED)) == 0,
            $sformatf("START written in cycle %0d: STATUS %h at the end of BIST", write_cycle, apb_data));

      // STATUS shows the end of the run up to four APB cycles late
      status_lag = int'(4.0 * APB_PERIOD_NS / period_ns) + 2;
      run_end = busy_cycle - longint'(status_lag);
      for (int i = first_descriptor; i < descriptor_cycles.size(); i++)
        if (descriptor_cycles[i] <= run_end && (descriptor_cycles[i] > outcome_cycle ||
            (descriptor_opcodes[i] == 4'(OPCODE_FINISH) && descriptor_cycles[i] >= write_cycle &&
             descriptor_cycles[i] + longint'(RESULT_BEATS) > outcome_cycle)))
          fail($sformatf("descriptor %h accepted in cycle %0d, during the BIST run of the START written in cycle %0d",
                         descriptor_opcodes[i], descriptor_cycles[i], write_cycle));
    end else begin
      apb_write_ok(ADDRESS_STATUS_CLEAR, MBIST_REFUSED);
      apb_wait_status(MBIST_REFUSED, 32'd0, 10, "STATUS_CLEAR of MBIST_REFUSED");
    end

    while (plan.results.size() != 0 || plan.descriptors.size() != 0 || desc_valid) @(posedge clk);
  endtask

  // BIST against traffic
  task automatic test_bist_traffic();
    longint cycles;
    longint last_busy;
    longint finishes;
    bit seen;
    bit accepted;
    int lowest;
    int offset;
    int runs;

    power_on_reset();
    ready_percent = 100;

    // START while a pair is open
    plan.send_full_pair(2);
    wait_beats(QUERY_BEATS + 3 * TILE_BEATS);
    apb_write_ok(ADDRESS_MBIST_CTRL, 32'h1);
    apb_wait_status(MBIST_REFUSED, MBIST_REFUSED, 20, "START during traffic");
    check((apb_data & (MBIST_BUSY | MBIST_DONE)) == 0, $sformatf("STATUS %h after START during traffic", apb_data));
    repeat (30) @(posedge apb_clk);
    apb_expect(ADDRESS_STATUS, MBIST_REFUSED | MBIST_BUSY, MBIST_REFUSED, "MBIST_REFUSED held");
    wait_idle();
    apb_write_ok(ADDRESS_STATUS_CLEAR, MBIST_REFUSED);
    apb_wait_status(MBIST_REFUSED, 32'd0, 10, "STATUS_CLEAR of MBIST_REFUSED");

    // START while the result waits at the port
    ready_hold = 1'b1;
    plan.send_full_pair(1);
    while (plan.descriptors.size() != 0 || desc_valid) @(posedge clk);
    repeat (6000) @(posedge clk);
    apb_write_ok(ADDRESS_MBIST_CTRL, 32'h1);
    apb_wait_status(MBIST_REFUSED, MBIST_REFUSED, 20, "START with the result waiting at the port");
    check((apb_data & MBIST_BUSY) == 0, $sformatf("STATUS %h after START with the result waiting", apb_data));
    apb_write_ok(ADDRESS_STATUS_CLEAR, MBIST_REFUSED);
    apb_wait_status(MBIST_REFUSED, 32'd0, 10, "STATUS_CLEAR of MBIST_REFUSED");
    ready_hold = 1'b0;

    // START as soon as the last beat has left
    while (plan.results.size() != 0) @(posedge clk);
    run_bist("", '0, BIST_PLAIN, cycles);

    // START just after FINISH, with the drain running
    plan.make_query(1'b0);
    plan.send_query();
    for (int bank = 0; bank < BANKS; bank++) begin
      plan.make_tile(16, plan.random_center(), PAD_HIGH);
      plan.send_tile(bank, 16);
    end
    wait_fill_sent();
    repeat (6000) @(posedge clk);
    finishes = finish_cycles.size();
    plan.send_finish();
    while (finish_cycles.size() == finishes) @(posedge clk);
    apb_write_ok(ADDRESS_MBIST_CTRL, 32'h1);
    apb_wait_status(MBIST_REFUSED, MBIST_REFUSED, 20, "START just after FINISH");
    check((apb_data & MBIST_BUSY) == 0, $sformatf("STATUS %h after START just after FINISH", apb_data));
    wait_idle();
    apb_write_ok(ADDRESS_STATUS_CLEAR, MBIST_REFUSED);
    apb_wait_status(MBIST_REFUSED, 32'd0, 10, "STATUS_CLEAR of MBIST_REFUSED");

    // traffic offered during BIST waits for its end
    apb_write_ok(ADDRESS_MBIST_CTRL, 32'h1);
    apb_poll(MBIST_BUSY, MBIST_BUSY, 20, seen);
    check(seen, $sformatf("START with the engine idle did not set MBIST_BUSY (STATUS %h)", apb_data));
    first_take_cycle = -1;
    last_busy = apb_cycle;
    plan.send_full_pair(1);
    seen = 1'b0;
    for (int i = 0; i < 3000 && !seen; i++) begin
      apb_read(ADDRESS_STATUS);
      if ((apb_data & MBIST_BUSY) != 0) last_busy = apb_cycle;
      seen = (apb_data & MBIST_DONE) != 0;
    end
    check(seen, "BIST with traffic waiting did not finish");
    // STATUS lags the main domain by its synchronizer, about three APB cycles
    check(first_take_cycle < 0 || first_take_cycle > last_busy - 40,
          $sformatf("a transfer was accepted in cycle %0d, but STATUS read in cycle %0d still showed MBIST_BUSY",
                    first_take_cycle, last_busy));
    apb_expect(ADDRESS_FAIL0, 32'hFFFF_FFFF, 32'd0, "MBIST_FAIL0 after BIST with traffic waiting");
    apb_expect(ADDRESS_FAIL1, 32'hFFFF_FFFF, 32'd0, "MBIST_FAIL1 after BIST with traffic waiting");
    wait_idle();

    // START against random descriptors. The FINISH offsets close in on the lowest one that still gave
    // an accepted start, because only a FINISH offered within a cycle or two of the decision can meet
    // it. After RACE_RUNS accepted starts the offsets stay below that one, so the rest are refused.
    lowest = -1;
    runs = 0;
    for (int starts = 1; starts <= RACE_STARTS; starts++) begin
      if (lowest < 0) offset = pick(0, 8);
      else if (runs < RACE_RUNS) offset = pick((lowest > 3) ? lowest - 3 : 0, lowest + 1);
      else offset = pick(0, (lowest > 0) ? lowest - 1 : 0);
      start_race(offset, accepted);
      if (accepted) begin
        runs++;
        if (lowest < 0 || offset < lowest) lowest = offset;
      end
      $display("START %0d with the FINISH offset by %0d cycles: %s", starts, offset,
               accepted ? "accepted" : "refused");
    end
    check(runs >= RACE_RUNS / 2,
          $sformatf("only %0d of %0d STARTs against descriptors were accepted", runs, RACE_STARTS));
    wait_idle();
  endtask

  // SHORT MAIN RESETS AGAINST BIST
  // Every reset here is of the minimum width, shorter than one APB clock period, and falls between clk
  // edges. STATUS is read back to back from before the reset until MAIN_ACTIVE reads 1 again.
  localparam int PHASE_STEPS = 50;             // reset phases over one APB clock period
  localparam int OFFSET_STEPS = 46;            // resets from 2.2 ns before a START write to 48 ns after it
  localparam int END_RUNS = 11;
  localparam int END_OFFSETS [END_RUNS] = '{-4, -3, -2, -1, 0, 2, 4, 8, 14, 22, 150};
  localparam bit END_MAP_READS [END_RUNS] = '{0, 1, 0, 1, 0, 1, 0, 0, 0, 0, 1};
  localparam int MAIN_RESET_CYCLES = 8;
  localparam int STATUS_LAG = 4;               // APB cycles for a main-domain change to reach STATUS
  localparam int WATCH_READS = 40;

  real setup_edge_ns = 0.0;                    // apb_clk edge that ended the last setup phase
  real reset_fall_ns = 0.0;
  real watch_time [$];
  logic [11:0] watch_address [$];
  logic [31:0] watch_data [$];
  int flag_count [string];
  longint bist_ready_cycles = 0;               // desc_ready low for a whole BIST run

  always @(posedge apb_clk) begin
    if (apb_psel && !apb_penable) setup_edge_ns = $realtime;
  end

  // The first case of each kind fails the run, and the rest are counted for the summary
  function automatic void flag(string kind, string detail);
    if (!flag_count.exists(kind)) begin
      flag_count[kind] = 0;
      fail($sformatf("%s: %s", kind, detail));
    end
    flag_count[kind]++;
  endfunction

  // $realtime is copied to a real first, because Verilator reads it in whole nanoseconds inside an expression.
  function automatic bit near_clk_edge();
    real now_ns;
    longint period_ps;
    longint phase_ps;
    longint rise_ps;
    now_ns = $realtime;
    period_ps = longint'(period_ns * 1000.0);
    phase_ps = longint'(now_ns * 1000.0) % period_ps;
    rise_ps = period_ps - period_ps / 2;
    return phase_ps < 50 || phase_ps > period_ps - 50 || (phase_ps > rise_ps - 50 && phase_ps < rise_ps + 50);
  endfunction

  // rst_n moves only between clk edges, so no clocked process of the bench races it
  task automatic short_main_reset();
    while (near_clk_edge()) #0.05;
    rst_n = 1'b0;
    reset_fall_ns = $realtime;
    #(real'(MAIN_RESET_CYCLES) * period_ns);
    rst_n = 1'b1;
  endtask

  // With the map the reads go STATUS, MBIST_FAIL0, STATUS, MBIST_FAIL1, so that every map read lies
  // between two STATUS reads.
  task automatic watch_reset(input bit with_map);
    bit low_seen;
    bit back;
    logic [11:0] address;

    watch_time.delete();
    watch_address.delete();
    watch_data.delete();
    low_seen = 1'b0;
    back = 1'b0;
    apb_step();
    for (int k = 0; k < WATCH_READS && !back; k++) begin
      address = ADDRESS_STATUS;
      if (with_map && k % 4 == 1) address = ADDRESS_FAIL0;
      if (with_map && k % 4 == 3) address = ADDRESS_FAIL1;
      apb_transfer(1'b0, address, 32'd0);
      if (apb_error !== 1'b0) fail($sformatf("read of %h gave apb_pslverr", address));
      watch_time.push_back(setup_edge_ns);
      watch_address.push_back(address);
      watch_data.push_back(apb_data);
      if (address == ADDRESS_STATUS) begin
        if (apb_data[0] === 1'b0) low_seen = 1'b1;
        back = low_seen && apb_data[0] === 1'b1;
      end
    end
  endtask

  // Checks the reads of the last watch against the reset that it saw. map is the true fail map of the
  // run that the reset met.
  function automatic void check_watch(string what, logic [53:0] map, bit refused_allowed);
    real settled_ns;
    bit low_seen;
    logic [31:0] data;
    logic [31:0] expected;
    string at;

    // the main domain is in reset by the third clk edge, and STATUS shows it four APB cycles later
    settled_ns = reset_fall_ns + 3.0 * period_ns + real'(STATUS_LAG) * APB_PERIOD_NS;
    low_seen = 1'b0;
    foreach (watch_data[k]) begin
      data = watch_data[k];
      at = $sformatf("%s, rst_n fell at %0.3f ns, read of %h sampled at %0.3f ns gave %h", what, reset_fall_ns,
                     watch_address[k], watch_time[k], data);
      if ($isunknown(data)) begin
        flag("unknown bits read", at);
        continue;
      end

      if (watch_address[k] == ADDRESS_STATUS) begin
        if ((data & MAIN_ACTIVE) == 0) begin
          low_seen = 1'b1;
          if ((data & MAIN_BITS) != 0) flag("main-domain bit set while STATUS shows MAIN_ACTIVE 0", at);
        end
        if (watch_time[k] >= settled_ns && (data & (MBIST_BUSY | MBIST_DONE)) != 0)
          flag("MBIST_BUSY or MBIST_DONE more than four APB cycles after a main reset", at);
        if (((data & MBIST_FAIL) != 0) != ((data & MBIST_DONE) != 0 && map != '0))
          flag("MBIST_FAIL disagrees with MBIST_DONE and the true map", at);
        if (!refused_allowed && (data & MBIST_REFUSED) != 0) flag("MBIST_REFUSED with no START pending", at);
        if ((data & (ENGINE_BUSY | DESC_ERROR)) != 0) flag("ENGINE_BUSY or DESC_ERROR with no traffic", at);
        continue;
      end

      expected = (watch_address[k] == ADDRESS_FAIL0) ? map[31:0] : {10'd0, map[53:32]};
      if (data != '0 && data != expected) flag("fail map read neither 0 nor the true map", at);
      if (watch_time[k] >= settled_ns && data != '0) flag("fail map not 0 four APB cycles after a main reset", at);
      if (k > 0 && k + 1 < watch_data.size() && (watch_data[k - 1] & MBIST_DONE) != 0 &&
          (watch_data[k + 1] & MBIST_DONE) != 0 && data != expected)
        flag("fail map read between two reads of MBIST_DONE is not the true map", at);
    end

    if (!low_seen) flag("MAIN_ACTIVE never read 0 after a short main reset", what);
    else if ((watch_data[watch_data.size() - 1] & MAIN_ACTIVE) == 0)
      flag("MAIN_ACTIVE not back within the reads", $sformatf("%s, %0d reads", what, WATCH_READS));
  endfunction

  // Polls STATUS after a START until the outcome shows, which must be an accepted run
  task automatic start_accepted(input string what);
    bit seen;
    apb_write_ok(ADDRESS_MBIST_CTRL, 32'h1);
    seen = 1'b0;
    for (int i = 0; i < 20 && !seen; i++) begin
      apb_read(ADDRESS_STATUS);
      seen = (apb_data & (MBIST_BUSY | MBIST_REFUSED)) != 0;
    end
    if (!seen || $isunknown(apb_data) || (apb_data & (MBIST_BUSY | MBIST_REFUSED)) != MBIST_BUSY)
      fail($sformatf("%s: START not accepted, STATUS %h", what, apb_data));
  endtask

  task automatic status_exactly(input logic [31:0] value, input string what);
    apb_read(ADDRESS_STATUS);
    if (apb_data !== value) fail($sformatf("%s: STATUS %h, expected %h", what, apb_data, value));
  endtask

  // A run cut by a reset at phase_ns after an apb_clk edge, then a new START
  task automatic reset_in_run(input string what, input real phase_ns);
    start_accepted(what);
    repeat (pick(10, 200)) @(posedge clk);
    fork
      watch_reset(1'b0);
      begin
        @(posedge apb_clk);
        #(phase_ns);
        short_main_reset();
      end
    join
    check_watch(what, '0, 1'b0);
    status_exactly(MAIN_ACTIVE, what);
  endtask

  // A reset offset_ns after the apb_clk edge that ends the START write
  task automatic reset_at_start(input real offset_ns, output bit refused, output bit busy_seen);
    real write_ns;
    string what;
    string outcome;

    apb_slip_ns = real'($urandom_range(999)) * period_ns / 1000.0;
    repeat (2) @(posedge apb_clk);
    fork
      begin
        apb_write_ok(ADDRESS_MBIST_CTRL, 32'h1);
        watch_reset(1'b0);
      end
      begin
        wait (apb_psel && !apb_penable && apb_pwrite && apb_paddr == ADDRESS_MBIST_CTRL);
        @(posedge apb_clk);
        write_ns = $realtime;
        write_ns += APB_PERIOD_NS;
        #(APB_PERIOD_NS + offset_ns);
        short_main_reset();
      end
    join

    what = $sformatf("reset %0.3f ns after the START write", reset_fall_ns - write_ns);
    check_watch(what, '0, 1'b1);
    busy_seen = 1'b0;
    foreach (watch_data[k]) busy_seen |= (watch_data[k] & MBIST_BUSY) != 0;
    apb_read(ADDRESS_STATUS);
    refused = (apb_data & MBIST_REFUSED) != 0;
    if ($isunknown(apb_data) || (apb_data & ~MBIST_REFUSED) != MAIN_ACTIVE)
      fail($sformatf("%s: STATUS %h after MAIN_ACTIVE returned", what, apb_data));

    // The main domain is in reset before it can see a request written after rst_n fell, so the request is
    // still pending and must be dropped.
    if (reset_fall_ns <= write_ns && !refused) fail($sformatf("%s: MBIST_REFUSED not set", what));
    outcome = "not refused";
    if (refused) outcome = "refused";
    if (busy_seen) outcome = {outcome, ", MBIST_BUSY read before"};
    $display("%s: %s", what, outcome);
    if (refused) begin
      apb_write_ok(ADDRESS_STATUS_CLEAR, MBIST_REFUSED);
      apb_wait_status(MBIST_REFUSED, 32'd0, 10, "STATUS_CLEAR of MBIST_REFUSED");
    end
  endtask

  // A run with a faulty macro, cut by a reset offset cycles from the end of the run. desc_ready is low
  // for a fixed number of cycles in every run, and rises a cycle after the run ends.
  task automatic reset_at_end(input string fault, input logic [53:0] map, input int offset, input bit with_map,
                              output bit done_seen, output bit map_seen);
    longint fall_cycle;
    longint rise_cycle;
    longint end_cycle;
    string what;
    string outcome;

    place_fault(fault);
    bench_fault_pkg::fault_bit = $urandom;
    bench_fault_pkg::fault_value = 1'($urandom);
    apb_slip_ns = real'($urandom_range(999)) * period_ns / 1000.0;
    what = $sformatf("reset %0d cycles from the end of a run with fault '%s'", offset, fault);
    fork
      start_accepted(what);
      begin
        @(negedge clk);
        while (desc_ready !== 1'b0) @(negedge clk);
        fall_cycle = cycle;
      end
    join

    end_cycle = fall_cycle + bist_ready_cycles;
    rise_cycle = -1;
    fork
      begin
        while (cycle < end_cycle + longint'(offset) - 50) @(negedge clk);
        watch_reset(with_map);
      end
      begin
        while (cycle < end_cycle + longint'(offset)) begin
          @(negedge clk);
          if (desc_ready === 1'b1 && rise_cycle < 0) rise_cycle = cycle;
        end
        #(0.25 * period_ns);
        short_main_reset();
      end
    join
    if (rise_cycle != ((offset >= 0) ? end_cycle : -1))
      fail($sformatf("bench: desc_ready rose in cycle %0d, not %0d, so the offsets are wrong", rise_cycle, end_cycle));

    check_watch(what, map, 1'b0);
    done_seen = 1'b0;
    map_seen = 1'b0;
    foreach (watch_data[k]) begin
      done_seen |= watch_address[k] == ADDRESS_STATUS && (watch_data[k] & MBIST_DONE) != 0;
      map_seen |= watch_address[k] != ADDRESS_STATUS && watch_data[k] != '0;
    end
    status_exactly(MAIN_ACTIVE, what);
    apb_expect(ADDRESS_FAIL0, 32'hFFFF_FFFF, 32'd0, {what, ", MBIST_FAIL0"});
    apb_expect(ADDRESS_FAIL1, 32'hFFFF_FFFF, 32'd0, {what, ", MBIST_FAIL1"});
    bench_fault_pkg::fault_path = "";
    outcome = "";
    if (done_seen) outcome = ", MBIST_DONE read";
    if (map_seen) outcome = {outcome, ", fail map read"};
    $display("%s%s", what, outcome);
  endtask

  task automatic test_reset_handshake();
    string end_faults [6];
    int end_bits [6];
    longint fall_cycle;
    bit refused;
    bit busy_seen;
    bit done_seen;
    bit map_seen;
    int refusals;
    int busy_refusals;
    int done_runs;
    int map_runs;

    power_on_reset();
    status_exactly(MAIN_ACTIVE, "STATUS after reset");

    // RESET DURING A RUN
    for (int step = 0; step < PHASE_STEPS; step++)
      reset_in_run($sformatf("reset %0.1f ns after an apb_clk edge", real'(step) * APB_PERIOD_NS / real'(PHASE_STEPS)),
                   real'(step) * APB_PERIOD_NS / real'(PHASE_STEPS));

    // a whole run after the last reset, which also measures desc_ready
    fork
      start_accepted("START after the last reset during a run");
      begin
        @(negedge clk);
        while (desc_ready !== 1'b0) @(negedge clk);
        fall_cycle = cycle;
      end
    join
    for (int i = 0; i < BIST_CYCLE_LIMIT && desc_ready !== 1'b1; i++) @(negedge clk);
    bist_ready_cycles = cycle - fall_cycle;
    apb_wait_status(MBIST_DONE, MBIST_DONE, 20, "BIST after the resets during runs");
    status_exactly(MAIN_ACTIVE | MBIST_DONE, "STATUS at the end of BIST");
    apb_expect(ADDRESS_FAIL0, 32'hFFFF_FFFF, 32'd0, "MBIST_FAIL0 at the end of BIST");
    apb_expect(ADDRESS_FAIL1, 32'hFFFF_FFFF, 32'd0, "MBIST_FAIL1 at the end of BIST");
    $display("desc_ready low for %0d cycles in a BIST run", bist_ready_cycles);

    // RESET AROUND THE START ACKNOWLEDGE
    // Each reset is followed by a START that must be accepted, and that run is cut by another reset.
    refusals = 0;
    busy_refusals = 0;
    for (int step = 0; step < OFFSET_STEPS; step++) begin
      reset_at_start(-2.2 + real'(step) * period_ns + real'($urandom_range(999)) * period_ns / 1000.0, refused,
                     busy_seen);
      refusals += int'(refused);
      busy_refusals += int'(refused && busy_seen);
      reset_in_run("START after a reset near the START acknowledge", real'($urandom_range(9999)) / 1000.0);
    end
    $display("%0d of %0d STARTs cut by a reset were refused, %0d of them after MBIST_BUSY was read", refusals,
             OFFSET_STEPS, busy_refusals);

    // RESET AT THE END OF A RUN
    // Runs without map reads read STATUS alone, which samples MBIST_DONE and MBIST_FAIL twice as often.
    end_faults = '{"u_bank_nw.u_latent3.u_macro", "u_bank_ne.u_acc1.u_macro", "u_bank_sw.u_latent5.u_macro",
                   "u_bank_sw.u_latent6.u_macro", "u_bank_se.u_query.u_macro", "u_stage0.u_macro"};
    end_bits = '{3, 25, 31, 32, 49, 52};
    done_runs = 0;
    map_runs = 0;
    for (int run = 0; run < END_RUNS; run++) begin
      reset_at_end(end_faults[run % 6], map_bit(end_bits[run % 6]), END_OFFSETS[run], END_MAP_READS[run], done_seen,
                   map_seen);
      done_runs += int'(done_seen);
      map_runs += int'(map_seen);
    end
    $display("%0d of %0d runs cut at their end showed MBIST_DONE and %0d the fail map", done_runs, END_RUNS, map_runs);
    check(map_runs > 0, "bench: no run cut at its end showed the fail map");

    foreach (flag_count[kind]) $display("%s: %0d reads", kind, flag_count[kind]);
  endtask

  // Result timing with res_ready high and the banks done
  task automatic test_merge_latency();
    int finish_index;
    int first_result;
    longint first_beat;
    longint beat_gap;
    longint head_gap;
    longint gap;

    power_on_reset();
    ready_percent = 100;
    first_beat = 0;
    beat_gap = 0;
    head_gap = 0;

    for (int round = 0; round < 3; round++) begin
      plan.make_query(1'b0);
      plan.send_query();
      for (int bank = 0; bank < BANKS; bank++)
        if (round != 2 || bank == 1 || bank == 3) begin
          plan.make_tile(16 - round, 0.15 * real'(bank - round), PAD_HIGH);
          plan.send_tile(bank, 16 - round);
        end
      wait_fill_sent();
      repeat (10000) @(posedge clk);

      finish_index = finish_cycles.size();
      first_result = result_cycles.size();
      plan.send_finish();
      while (plan.results.size() != 0) @(posedge clk);
      if (finish_cycles.size() <= finish_index || result_cycles.size() < first_result + RESULT_BEATS) begin
        fail("merge timing: FINISH or result beats not recorded");
        continue;
      end

      gap = result_cycles[first_result] - finish_cycles[finish_index];
      $display("round %0d: first beat %0d cycles after FINISH was accepted", round, gap);
      if (gap > first_beat) first_beat = gap;
      for (int i = 1; i < RESULT_BEATS; i++) begin
        gap = result_cycles[first_result + i] - result_cycles[first_result + i - 1];
        if (i == HEAD_BEATS) begin
          if (gap > head_gap) head_gap = gap;
        end else begin
          if (gap > beat_gap) beat_gap = gap;
          if (gap != 1) fail($sformatf("round %0d: beat %0d came %0d cycles after the one before it", round, i, gap));
        end
      end
    end
    if (first_beat > FIRST_BEAT_LIMIT)
      fail($sformatf("first result beat %0d cycles after FINISH, above %0d", first_beat, FIRST_BEAT_LIMIT));
    if (head_gap > HEAD_GAP_LIMIT)
      fail($sformatf("head 1 began %0d cycles after head 0 ended, above %0d", head_gap, HEAD_GAP_LIMIT));
    $display("FIGURE merge_first_beat_cycles %0d", first_beat);
    $display("FIGURE merge_beat_gap_cycles %0d", beat_gap);
    $display("FIGURE merge_head_gap_cycles %0d", head_gap);
    wait_idle();
  endtask

  // Register map and status bits
  task automatic test_registers();
    logic [11:0] unmapped [13];
    bit seen;

    power_on_reset();
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC, 12'h001, 12'h002,
                 12'h006, 12'h00B, 12'h013};

    apb_expect(ADDRESS_INFO, 32'hFFFF_FFFF, INFO_VALUE, "INFO");
    apb_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, MAIN_ACTIVE, "STATUS after reset");
    apb_expect(ADDRESS_FAIL0, 32'hFFFF_FFFF, 32'd0, "MBIST_FAIL0 after reset");
    apb_expect(ADDRESS_FAIL1, 32'hFFFF_FFFF, 32'd0, "MBIST_FAIL1 after reset");

    // wrong direction
    apb_expect_error(1'b0, ADDRESS_MBIST_CTRL);
    apb_expect_error(1'b0, ADDRESS_STATUS_CLEAR);
    apb_expect_error(1'b1, ADDRESS_INFO);
    apb_expect_error(1'b1, ADDRESS_STATUS);
    apb_expect_error(1'b1, ADDRESS_FAIL0);
    apb_expect_error(1'b1, ADDRESS_FAIL1);

    // unmapped
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i]);
      apb_expect_error(1'b1, unmapped[i]);
    end
    apb_expect(ADDRESS_INFO, 32'hFFFF_FFFF, INFO_VALUE, "INFO after failed writes");
    apb_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, MAIN_ACTIVE, "STATUS after failed writes");

    // MBIST_CTRL without START
    apb_write_ok(ADDRESS_MBIST_CTRL, 32'hFFFF_FFFE);
    repeat (20) @(posedge apb_clk);
    apb_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, MAIN_ACTIVE, "STATUS after MBIST_CTRL written without START");

    // DESC_ERROR and STATUS_CLEAR
    plan.send_illegal(0);
    while (descriptors_taken < 1) @(posedge clk);
    apb_wait_status(DESC_ERROR, DESC_ERROR, 20, "DESC_ERROR after opcode 0");
    apb_write_ok(ADDRESS_STATUS_CLEAR, 32'hFFFF_FFAF);
    repeat (10) @(posedge apb_clk);
    apb_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, MAIN_ACTIVE | DESC_ERROR, "STATUS after STATUS_CLEAR without bit 6");
    apb_write_ok(ADDRESS_STATUS_CLEAR, DESC_ERROR);
    apb_expect(ADDRESS_STATUS, DESC_ERROR, 32'd0, "DESC_ERROR read after its clear");

    // illegal opcodes inside a pair are dropped
    plan.make_query(1'b0);
    plan.send_query();
    for (int opcode = 4; opcode < 16; opcode++) begin
      plan.send_illegal(opcode);
      if (opcode % 3 == 0) begin
        plan.make_tile(16, plan.random_center(), PAD_HIGH);
        plan.send_tile(opcode % 4, 16);
      end
    end
    plan.send_illegal(0);
    plan.send_finish();
    wait_idle();
    apb_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, MAIN_ACTIVE | DESC_ERROR, "STATUS after illegal opcodes in a pair");
    apb_write_ok(ADDRESS_STATUS_CLEAR, DESC_ERROR);
    apb_expect(ADDRESS_STATUS, DESC_ERROR, 32'd0, "DESC_ERROR read after its clear");

    // ENGINE_BUSY, and MBIST_REFUSED against the other clear bit
    plan.send_full_pair(1);
    wait_beats(QUERY_BEATS + 200);
    apb_expect(ADDRESS_STATUS, ENGINE_BUSY | MBIST_BUSY, ENGINE_BUSY, "ENGINE_BUSY during traffic");
    apb_write_ok(ADDRESS_MBIST_CTRL, 32'h1);
    apb_wait_status(MBIST_REFUSED, MBIST_REFUSED, 20, "START during traffic");
    apb_write_ok(ADDRESS_STATUS_CLEAR, DESC_ERROR);
    repeat (10) @(posedge apb_clk);
    apb_expect(ADDRESS_STATUS, MBIST_REFUSED, MBIST_REFUSED, "MBIST_REFUSED after STATUS_CLEAR of bit 6");
    apb_write_ok(ADDRESS_STATUS_CLEAR, MBIST_REFUSED);
    apb_wait_status(MBIST_REFUSED, 32'd0, 10, "STATUS_CLEAR of MBIST_REFUSED");
    wait_idle();
    apb_poll(32'hFFFF_FFFF, MAIN_ACTIVE, 20, seen);
    check(seen, $sformatf("STATUS %h with the engine idle after traffic", apb_data));
    check_idle_enables("macro enables after traffic and a refused START");
  endtask

  // MAIN
  initial begin
    int budget;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    plan.srandom(seed);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": budget = 150000;
      "mbist": budget = 120000;
      "extreme": budget = 135000;
      "bist_traffic": budget = 250000;
      "reset_handshake": budget = 200000;
      default: budget = 100000;
    endcase
    fork
      begin
        repeat (budget) @(posedge clk);
        fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, budget));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "mbist": test_mbist();
      "reset_main": test_reset_main();
      "reset_apb": test_reset_apb();
      "backpressure": test_backpressure();
      "partial": test_partial();
      "extreme": test_extreme();
      "back_to_back": test_back_to_back();
      "bist_traffic": test_bist_traffic();
      "merge_latency": test_merge_latency();
      "registers": test_registers();
      "reset_handshake": test_reset_handshake();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d result beats checked", beats_checked);
    finish_run();
  end

endmodule
