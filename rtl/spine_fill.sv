// Fill stream intake and the pipelined broadcast down the spine to the four banks.
module spine_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,                 // BIST owns the memories

  // FILL PORT
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,

  // DESCRIPTOR
  input  logic         start,                // beats of the queue head may flow
  input  logic         start_query,
  input  logic         start_drop,           // TILE with no valid token
  input  logic [1:0]   start_bank,
  output logic         done,                 // the last beat of the descriptor is in
  output logic         idle,

  // BANKS
  output logic [3:0]   bank_fill_valid,
  output logic         bank_fill_query,
  output logic [255:0] bank_fill_data
);

  localparam logic [8:0] QUERY_BEATS = 9'd72;
  localparam logic [8:0] TILE_BEATS = 9'd320;

  // PIN REGISTERS
  logic         pin_valid;
  logic         pin_ready;                   // fill_ready in the cycle the beat was offered
  logic [255:0] pin_data;
  logic         beat;

  always_ff @(posedge clk) begin
    pin_valid <= fill_valid;
    pin_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= fill_ready;
    end
  end

  assign beat = pin_valid && pin_ready;

  // BEAT COUNT
  logic [8:0] remaining;
  logic [8:0] owed;
  logic       query_mode;
  logic       drop_mode;
  logic [1:0] bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (start) begin
      remaining <= start_query ? QUERY_BEATS : TILE_BEATS;
    end else begin
      remaining <= remaining - {8'd0, beat};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      query_mode <= start_query;
      drop_mode <= start_drop;
      bank <= start_bank;
    end
  end

  assign done = beat && remaining == 9'd1;
  assign idle = remaining == 9'd0;

  // READY
  // The pin register shows a beat one cycle late, so a beat may already be on its way whenever
  // ready is high. Ready is raised only if one more beat is owed beyond that one. Query beats
  // come at most every other cycle because the bank writes a 256-bit beat in two halves.
  // The port drops ready as soon as the synchronized reset falls, because a beat taken at the next
  // edge would land in logic that is already in reset.
  logic ready_flop;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      ready_flop <= 1'b0;
    end else begin
      ready_flop <= owed > {8'd0, fill_ready} && !((start ? start_query : query_mode) && fill_ready);
    end
  end

  assign fill_ready = ready_flop && rst_n;

  assign owed = start ? (start_query ? QUERY_BEATS : TILE_BEATS) : remaining - {8'd0, beat};

  // BROADCAST REGISTER
  // Placed near the middle of the spine, about halfway between the fill pins and the bank pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_fill_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_fill_valid[b] <= beat && !drop_mode && (query_mode || bank == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_fill_query <= query_mode;
    bank_fill_data <= pin_data;
  end

endmodule
