// Fill writes and lane reads at the inputs of the latent and query macros.
module bank_fill
  import attn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         fill_valid,
  input  logic         fill_query,
  input  logic [255:0] fill_data,
  input  logic         query_restart,
  input  logic         fill_buffer,
  output logic         tile_filled,

  input  logic         issue_valid,
  input  logic         issue_score,
  input  logic         issue_buffer,
  input  logic [3:0]   issue_token,
  input  logic [4:0]   issue_column_a,
  input  logic [4:0]   issue_column_b,
  input  logic [3:0]   issue_offset_a,
  input  logic [3:0]   issue_offset_b,
  input  logic [7:0]   issue_query_address,

  output logic [9:0]   latent_ce,
  output logic [9:0]   latent_we,
  output logic [79:0]  latent_address,
  output logic [319:0] latent_wdata,       // column m at [64m+63:64m], shared by both buffers
  output logic         query_ce,
  output logic         query_we,
  output logic [7:0]   query_address,
  output logic [127:0] query_wdata
);

  // LATENT BEAT POSITION
  // A beat carries words 4q..4q+3 of a token. start_column and start_offset place word 4q.
  logic       latent_beat;
  logic [3:0] beat_token;
  logic [4:0] beat_quad;
  logic [2:0] start_column;
  logic [3:0] start_offset;
  logic       last_beat;
  logic [2:0] next_column;

  assign latent_beat = fill_valid && !fill_query;
  assign last_beat = beat_token == 4'd15 && beat_quad == 5'd19;

  always_comb begin
    next_column = start_column;
    if (latent_beat) begin
      if (beat_quad == 5'd19) begin
        next_column = 3'd0;
      end else begin
        next_column = start_column == 3'd0 ? 3'd4 : start_column - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_token <= 4'd0;
      beat_quad <= 5'd0;
      start_column <= 3'd0;
      start_offset <= 4'd0;
      tile_filled <= 1'b0;
    end else begin
      tile_filled <= latent_beat && last_beat;
      start_column <= next_column;
      if (latent_beat) begin
        if (beat_quad == 5'd19) begin
          beat_token <= beat_token + 4'd1;
          beat_quad <= 5'd0;
          start_offset <= 4'd0;
        end else begin
          beat_quad <= beat_quad + 5'd1;
          start_offset <= start_offset + 4'(start_column != 3'd0);
        end
      end
    end
  end

  // COLUMN SELECT
  // The selects are decoded a cycle ahead from next_column into registers at each column, because
  // start_column decoded in the beat cycle fanned out across all ten latent macros. Each 32-bit half
  // has its own word select and each macro its own write flag, and keep stops synthesis from merging them.
  logic [9:0][1:0] word_select;   // column m, half h at 2m + h
  logic [9:0]      column_write;  // buffer b, column m at 5b + m
  logic [4:0]      column_carry;
  logic [9:0]      fill_write;
  logic [7:0]      fill_address [5];
  logic [7:0]      lane_address [5];
  logic [4:0]      lane_read;

  for (genvar column = 0; column < 5; column++) begin : g_column_select
    logic [2:0] position;

    assign position = 3'(column) >= next_column ? 3'(column) - next_column : 3'(column) + 3'd5 - next_column;

    (* keep = "true" *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_select[2 * column] <= 2'(column);
        word_select[2 * column + 1] <= 2'(column);
        column_write[column] <= column != 4;
        column_write[5 + column] <= column != 4;
        column_carry[column] <= 1'b0;
      end else begin
        word_select[2 * column] <= position[1:0];
        word_select[2 * column + 1] <= position[1:0];
        column_write[column] <= position != 3'd4;
        column_write[5 + column] <= position != 3'd4;
        column_carry[column] <= 3'(column) < next_column;
      end
    end
  end

  // second rotary word, LANES = 8 only
  assign lane_read = issue_column_a | (LANES == 8 ? issue_column_b : 5'd0);
  assign fill_write = column_write & {10{latent_beat}};

  always_comb begin
    for (int column = 0; column < 5; column++) begin
      fill_address[column] = {beat_token, start_offset + 4'(column_carry[column])};
      lane_address[column] = {issue_token, (LANES == 4 || issue_column_a[column]) ? issue_offset_a : issue_offset_b};
    end
  end

  // LATENT MACRO INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latent_ce <= '0;
      latent_we <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int column = 0; column < 5; column++) begin
          latent_ce[5 * buffer + column] <= (fill_write[5 * buffer + column] && fill_buffer == buffer[0])
                                            || (issue_valid && issue_buffer == buffer[0] && lane_read[column]);
          latent_we[5 * buffer + column] <= fill_write[5 * buffer + column] && fill_buffer == buffer[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int column = 0; column < 5; column++) begin
        latent_address[8 * (5 * buffer + column) +: 8] <= (fill_write[5 * buffer + column] && fill_buffer == buffer[0])
                                                          ? fill_address[column] : lane_address[column];
      end
    end
  end

  logic write_clock;

  clk_gate u_write_gate (
    .clk         (clk),
    .enable      (latent_beat || !rst_n),
    .test_enable (test_mode),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    for (int column = 0; column < 5; column++) begin
      for (int half = 0; half < 2; half++) begin
        latent_wdata[64 * column + 32 * half +: 32] <= fill_data[64 * word_select[2 * column + half] + 32 * half +: 32];
      end
    end
  end

  // QUERY WRITES
  // A beat holds two query words and the macro takes one a cycle, so the upper word waits a cycle.
  // A restart can meet the upper word of the last beat of the previous QUERY. The word still takes
  // its address from the pointer, and the restart wins the pointer update.
  logic         query_beat;
  logic         upper_pending;
  logic [127:0] upper_word;
  logic [7:0]   query_pointer;
  logic [7:0]   write_pointer;

  assign query_beat = fill_valid && fill_query;
  assign write_pointer = query_restart ? 8'd0 : query_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_pending <= 1'b0;
      query_pointer <= 8'd0;
      query_ce <= 1'b0;
      query_we <= 1'b0;
    end else begin
      upper_pending <= query_beat;
      if (query_beat) begin
        query_pointer <= write_pointer + 8'd1;
      end else if (query_restart) begin
        query_pointer <= 8'd0;
      end else if (upper_pending) begin
        query_pointer <= query_pointer + 8'd1;
      end
      query_ce <= query_beat || upper_pending || (issue_valid && issue_score);
      query_we <= query_beat || upper_pending;
    end
  end

  logic query_clock;

  clk_gate u_query_gate (
    .clk         (clk),
    .enable      (query_beat || upper_pending || !rst_n),
    .test_enable (test_mode),
    .gclk        (query_clock)
  );

  always_ff @(posedge query_clock) begin
    query_wdata <= query_beat ? fill_data[127:0] : upper_word;
    upper_word <= fill_data[255:128];
  end

  always_ff @(posedge clk) begin
    if (query_beat) begin
      query_address <= write_pointer;
    end else if (upper_pending) begin
      query_address <= query_pointer;
    end else begin
      query_address <= issue_query_address;
    end
  end

endmodule
