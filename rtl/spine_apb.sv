// APB register file, with every crossing between the APB and main clock domains.
module spine_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,        // bits 0, 4 and 6 alone are written
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n_sync,
  output logic        start_pulse,
  output logic        desc_error_clear,
  input  logic        start_done,
  input  logic        start_accepted,
  input  logic        main_active,
  input  logic        engine_busy,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [53:0] mbist_fail,        // held while mbist_done
  input  logic        desc_error
);

  localparam logic [11:0] ADDR_INFO = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_MBIST_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_FAIL0 = 12'h010;
  localparam logic [11:0] ADDR_MBIST_FAIL1 = 12'h014;
  localparam logic [31:0] INFO_VALUE = {8'd0, 8'd54, 8'd4, 8'(attn_pkg::LANES)};

  // APB RESET
  logic apb_rst_sync_n;

  sync_2ff u_apb_reset_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (apb_rst_n),
    .q     (apb_rst_sync_n)
  );

  // MAIN DOMAIN STATUS
  // Status levels leave the main domain from flops, so no glitch reaches a synchronizer.
  // A main reset of the minimum width is shorter than one APB clock period, so main_active_q
  // stays low for 32 more cycles and the APB side sees every reset. No request is answered
  // meanwhile, so the APB side has dropped the requests that the reset cut before any answer.
  logic [5:0] active_count;
  logic main_active_q;
  logic engine_busy_q;
  logic desc_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      active_count <= '0;
      main_active_q <= 1'b0;
      engine_busy_q <= 1'b0;
      desc_error_q <= 1'b0;
    end else begin
      if (!active_count[5]) begin
        active_count <= active_count + 6'd1;
      end
      main_active_q <= main_active && active_count[5];
      engine_busy_q <= engine_busy;
      desc_error_q <= desc_error;
    end
  end

  // APB RESET SEEN FROM THE MAIN DOMAIN
  // The request lines are ignored while the APB domain is in reset, because its flops are not yet
  // reset when the main domain may already be running, and an unknown request would start BIST.
  logic apb_active;

  sync_2ff u_apb_active_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_rst_n),
    .q     (apb_active)
  );

  // MAIN DOMAIN START ANSWER
  logic start_request;                   // apb_clk domain
  logic start_request_sync;
  logic start_request_seen;
  logic start_armed;                     // the request line has been seen low since reset
  logic start_waiting;
  logic start_ack;
  logic start_outcome;                   // 1 accepted, held beside start_ack
  logic answer_done;
  logic answer_refused;

  sync_2ff u_start_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_request),
    .q     (start_request_sync)
  );

  assign start_request_seen = start_request_sync && apb_active && main_active_q;
  assign answer_done = start_waiting && start_done;
  assign answer_refused = !start_waiting && !start_ack && start_request_seen && !start_armed;

  // A request that was already high when the main domain left reset is answered as refused, because the
  // reset dropped it.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      start_armed <= 1'b0;
      start_waiting <= 1'b0;
      start_ack <= 1'b0;
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= 1'b0;
      if (start_waiting) begin
        if (start_done) begin
          start_waiting <= 1'b0;
          start_ack <= 1'b1;
        end
      end else if (start_ack) begin
        if (!start_request_seen) begin
          start_ack <= 1'b0;
        end
      end else if (start_request_seen) begin
        if (start_armed) begin
          start_pulse <= 1'b1;
          start_waiting <= 1'b1;
          start_armed <= 1'b0;
        end else begin
          start_ack <= 1'b1;
        end
      end else begin
        start_armed <= 1'b1;
      end
    end
  end

  // The outcome has no reset so that it never changes while the APB side may still be sampling it.
  always_ff @(posedge clk) begin
    if (answer_done) begin
      start_outcome <= start_accepted;
    end else if (answer_refused) begin
      start_outcome <= 1'b0;
    end
  end

  // MAIN DOMAIN CLEAR ANSWER
  logic clear_request;                   // apb_clk domain
  logic clear_request_sync;
  logic clear_request_seen;
  logic clear_ack;

  sync_2ff u_clear_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (clear_request),
    .q     (clear_request_sync)
  );

  assign clear_request_seen = clear_request_sync && apb_active && main_active_q;

  // A main reset drops a clear that is still crossing. The APB side withdraws it once it sees the
  // reset, and a request line that stayed high across the reset is acknowledged without a clear.
  logic clear_armed;                     // the request line has been seen low since reset

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      clear_armed <= 1'b0;
      clear_ack <= 1'b0;
      desc_error_clear <= 1'b0;
    end else begin
      if (!(clear_request_sync && apb_active)) begin
        clear_armed <= 1'b1;
      end
      clear_ack <= clear_request_seen;
      desc_error_clear <= clear_request_seen && !clear_ack && clear_armed;
    end
  end

  // APB DOMAIN SYNCHRONIZERS
  logic main_active_sync;
  logic engine_busy_sync;
  logic mbist_busy_sync;
  logic mbist_done_sync;
  logic desc_error_sync;
  logic start_ack_sync;
  logic clear_ack_sync;

  sync_2ff u_main_active_sync (.clk(apb_clk), .rst_n(1'b1), .d(main_active_q), .q(main_active_sync));
  sync_2ff u_engine_busy_sync (.clk(apb_clk), .rst_n(1'b1), .d(engine_busy_q), .q(engine_busy_sync));
  sync_2ff u_mbist_busy_sync (.clk(apb_clk), .rst_n(1'b1), .d(mbist_busy), .q(mbist_busy_sync));
  sync_2ff u_mbist_done_sync (.clk(apb_clk), .rst_n(1'b1), .d(mbist_done), .q(mbist_done_sync));
  sync_2ff u_desc_error_sync (.clk(apb_clk), .rst_n(1'b1), .d(desc_error_q), .q(desc_error_sync));
  sync_2ff u_start_ack_sync (.clk(apb_clk), .rst_n(1'b1), .d(start_ack), .q(start_ack_sync));
  sync_2ff u_clear_ack_sync (.clk(apb_clk), .rst_n(1'b1), .d(clear_ack), .q(clear_ack_sync));

  // SETUP PHASE DECODE
  logic [31:0] status;
  logic mbist_done_shown;
  logic [53:0] fail_map;
  logic setup;
  logic access;
  logic address_valid;
  logic address_writable;
  logic address_readable;
  logic [31:0] read_value;

  logic [31:0] fail_low;
  logic [31:0] fail_high;

  // Main-domain results read as zero while the main domain is in reset, so that MAIN_ACTIVE
  // falls in the same read as the bits that depend on it.
  logic done_visible;

  assign done_visible = mbist_done_shown && main_active_sync;
  assign fail_low = done_visible ? fail_map[31:0] : '0;
  assign fail_high = done_visible ? {10'd0, fail_map[53:32]} : '0;
  assign setup = apb_psel && !apb_penable;
  assign access = apb_psel && apb_penable;

  always_comb begin
    address_valid = 1'b1;
    address_writable = 1'b0;
    read_value = '0;
    case (apb_paddr)
      ADDR_INFO: read_value = INFO_VALUE;
      ADDR_STATUS: read_value = status;
      ADDR_MBIST_CTRL: address_writable = 1'b1;
      ADDR_STATUS_CLEAR: address_writable = 1'b1;
      ADDR_MBIST_FAIL0: read_value = fail_low;
      ADDR_MBIST_FAIL1: read_value = fail_high;
      default: address_valid = 1'b0;
    endcase
  end

  assign address_readable = address_valid && !address_writable;

  // RESPONSE REGISTERS
  // The response is registered in the setup phase, so prdata and pslverr leave from flops in the access phase.
  logic start_write;
  logic clear_write;
  logic write_start_bit;
  logic write_refused_bit;
  logic write_desc_error_bit;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      start_write <= 1'b0;
      clear_write <= 1'b0;
    end else begin
      apb_prdata <= (setup && !apb_pwrite && address_readable) ? read_value : '0;
      apb_pslverr <= setup && (apb_pwrite ? !address_writable : !address_readable);
      start_write <= setup && apb_pwrite && (apb_paddr == ADDR_MBIST_CTRL);
      clear_write <= setup && apb_pwrite && (apb_paddr == ADDR_STATUS_CLEAR);
    end
  end

  always_ff @(posedge apb_clk) begin
    if (setup) begin
      write_start_bit <= apb_pwdata[0];
      write_refused_bit <= apb_pwdata[4];
      write_desc_error_bit <= apb_pwdata[6];
    end
  end

  assign apb_pready = 1'b1;

  // Access phase write strobes
  logic start_strobe;
  logic clear_refused_strobe;
  logic clear_desc_error_strobe;

  assign start_strobe = access && start_write && write_start_bit;
  assign clear_refused_strobe = access && clear_write && write_refused_bit;
  assign clear_desc_error_strobe = access && clear_write && write_desc_error_bit;

  // APB DOMAIN START REQUEST
  logic start_held;                      // START written while the last handshake returned
  logic start_pending;
  logic outcome_ready;
  logic outcome_accepted;
  logic refused;
  logic refuse_now;
  logic awaiting_done;

  assign start_pending = start_request || start_held;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      start_request <= 1'b0;
      start_held <= 1'b0;
      outcome_ready <= 1'b0;
    end else begin
      outcome_ready <= 1'b0;
      if (start_pending && !main_active_sync) begin
        start_request <= 1'b0;
        start_held <= 1'b0;
      end else if (start_request && start_ack_sync) begin
        start_request <= 1'b0;
        outcome_ready <= 1'b1;
      end else if (start_held && !start_ack_sync) begin
        start_request <= 1'b1;
        start_held <= 1'b0;
      end else if (start_strobe && main_active_sync && !start_pending) begin
        if (start_ack_sync) begin
          start_held <= 1'b1;
        end else begin
          start_request <= 1'b1;
        end
      end
    end
  end

  // The outcome is stable while start_ack_sync is high.
  always_ff @(posedge apb_clk) begin
    if (start_request && start_ack_sync) begin
      outcome_accepted <= start_outcome;
    end
  end

  assign refuse_now = (start_strobe && !main_active_sync)
                   || (start_pending && !main_active_sync)
                   || (outcome_ready && !outcome_accepted);

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      refused <= 1'b0;
    end else if (refuse_now) begin
      refused <= 1'b1;
    end else if (clear_refused_strobe) begin
      refused <= 1'b0;
    end
  end

  // FAIL MAP AND DONE
  // The map is captured only with no START handshake in flight, because an accepted start clears it.
  logic fail_capture;

  assign fail_capture = mbist_done_sync && !mbist_done_shown && !start_request && !start_ack_sync && !outcome_ready;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      mbist_done_shown <= 1'b0;
      awaiting_done <= 1'b0;
    end else begin
      if (!mbist_done_sync || (outcome_ready && outcome_accepted)) begin
        mbist_done_shown <= 1'b0;
      end else if (fail_capture) begin
        mbist_done_shown <= 1'b1;
      end
      if (outcome_ready && outcome_accepted) begin
        awaiting_done <= 1'b1;
      end else if (fail_capture || !main_active_sync) begin
        awaiting_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (fail_capture) begin
      fail_map <= mbist_fail;
    end
  end

  // APB DOMAIN CLEAR REQUEST
  logic clear_wanted;
  logic clear_launch;
  logic clear_in_flight;

  assign clear_launch = clear_wanted && !clear_request && !clear_ack_sync;
  assign clear_in_flight = clear_wanted || clear_request || clear_ack_sync;

  // A clear written while the main domain is in reset has no effect, and one still crossing when
  // the reset is seen is dropped, in the same way as a START.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      clear_wanted <= 1'b0;
      clear_request <= 1'b0;
    end else if (!main_active_sync) begin
      clear_wanted <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      if (clear_desc_error_strobe) begin
        clear_wanted <= 1'b1;
      end else if (clear_launch) begin
        clear_wanted <= 1'b0;
      end
      if (clear_launch) begin
        clear_request <= 1'b1;
      end else if (clear_ack_sync) begin
        clear_request <= 1'b0;
      end
    end
  end

  // STATUS
  assign status = {
    25'd0,
    desc_error_sync && !clear_in_flight && main_active_sync,
    done_visible && (fail_map != '0),
    refused,
    done_visible,
    (mbist_busy_sync || awaiting_done) && main_active_sync,
    engine_busy_sync && main_active_sync,
    main_active_sync
  };

endmodule
