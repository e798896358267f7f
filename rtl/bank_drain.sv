// Drain reads of the accumulator rows and the head state.
module bank_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         rd_valid,
  input  logic         rd_head,
  input  logic [6:0]   rd_row,

  output logic         drain_read,
  output logic         drain_head,
  output logic [5:0]   drain_row,

  input  logic [255:0] acc_rdata0,
  input  logic [255:0] acc_rdata1,
  input  logic [33:0]  head_m,
  input  logic [63:0]  head_l,
  input  logic [1:0]   head_empty,

  output logic         part_valid,
  output logic [255:0] part_data
);

  // ACCUMULATOR READ
  assign drain_read = rd_valid && !rd_row[6];
  assign drain_head = rd_head;
  assign drain_row = rd_row[5:0];

  // READ PIPELINE
  logic [3:2] valid;
  logic [3:2] head;
  logic [3:2] state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 2'b00;
    end else begin
      valid <= {valid[2], rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    head <= {head[2], rd_head};
    state <= {state[2], rd_row[6]};
  end

  // HEAD STATE
  // The state needs no capture. A restart tile marked to wait commits through the shared FP32 unit at
  // least eight cycles after the bank sees cmd_drain_hold low, so the state is stable under the last read.
  logic [64:0] state_word;

  assign state_word = {head_empty[head[3]], 15'd0, head_m[17 * head[3] +: 17], head_l[32 * head[3] +: 32]};

  // OUTPUT REGISTER
  logic part_clock;

  clk_gate u_part_gate (
    .clk         (clk),
    .enable      (valid[3] || !rst_n),
    .test_enable (test_mode),
    .gclk        (part_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= valid[3];
    end
  end

  always_ff @(posedge part_clock) begin
    if (state[3]) begin
      part_data <= {191'd0, state_word};
    end else if (head[3]) begin
      part_data <= acc_rdata1;
    end else begin
      part_data <= acc_rdata0;
    end
  end

endmodule
