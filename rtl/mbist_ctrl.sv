// Starts the five BIST engines together and collects the 54-bit fail map.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_pulse,
  input  logic        engine_idle,
  output logic        start_done,
  output logic        start_accepted,
  output logic        bist_sel,
  output logic        bist_start,
  input  logic [4:0]  engine_done,        // nw, ne, sw, se, spine
  input  logic [53:0] engine_fail,
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic [53:0] mbist_fail
);

  logic       running;
  logic       request;
  logic       accept;
  logic [4:0] restarted;                  // engine_done has dropped since the start
  logic       finished;

  // The decision is taken a cycle after start_pulse, so a descriptor or fill beat taken in the
  // start_pulse cycle has reached the idle terms by then.
  assign accept = request && engine_idle && !running;

  // An engine still shows the done of its previous run until the start reaches it through the pipeline
  // registers, so its done counts only after it has been seen low.
  assign finished = &(restarted & engine_done);

  // START DECISION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      start_done <= 1'b0;
      start_accepted <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      request <= start_pulse;
      start_done <= request;
      start_accepted <= accept;
      bist_start <= accept;
    end
  end

  // RUN STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      restarted <= '0;
      mbist_done <= 1'b0;
    end else if (accept) begin
      running <= 1'b1;
      restarted <= '0;
      mbist_done <= 1'b0;
    end else if (running) begin
      restarted <= restarted | ~engine_done;
      if (finished) begin
        running <= 1'b0;
        mbist_done <= 1'b1;
      end
    end
  end

  // The map has no reset. A main reset drops mbist_done, and the APB side may still capture the
  // map while its copy of mbist_done falls, so the map must not change in that cycle.
  always_ff @(posedge clk) begin
    if (accept) begin
      mbist_fail <= '0;
    end else if (rst_n && running && finished) begin
      mbist_fail <= engine_fail;
    end
  end

  assign bist_sel = running;
  assign mbist_busy = running;

endmodule
