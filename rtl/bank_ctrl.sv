// Command intake, tile buffer state and pass sequencing of one bank.
module bank_ctrl
  import attn_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cmd_valid,
  input  logic       cmd_op,
  input  logic [4:0] cmd_count,
  input  logic       cmd_restart,
  input  logic       cmd_drain_hold,

  input  logic       tile_filled,
  input  logic       tile_written,
  input  logic [1:0] head_ready,
  output logic       fill_buffer,
  output logic [4:0] tile_count,
  output logic       tile_restart,
  output logic       tile_wait,           // restart tile still held by an older drain

  output logic       issue_valid,
  output logic       issue_score,
  output logic       issue_head,
  output logic       issue_buffer,
  output logic [3:0] issue_token,
  output logic [5:0] issue_row,
  output logic       issue_part,          // upper four values of the word, LANES = 4 only
  output logic       issue_first,
  output logic       issue_last,
  output logic       issue_rotary,
  output logic [4:0] issue_column_a,
  output logic [4:0] issue_column_b,
  output logic [3:0] issue_offset_a,
  output logic [3:0] issue_offset_b,
  output logic [7:0] issue_query_address,

  output logic       cmd_score_done,
  output logic       cmd_tile_done
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FILLED  = 2'd2;
  localparam logic [1:0] ACTIVE  = 2'd3;

  // PASS LENGTHS
  // At LANES = 4 every latent word of the FP8 part and every accumulator row is taken in two parts.
  localparam int PARTS = 8 / LANES;
  localparam int STEP_BITS = LANES == 4 ? 8 : 7;
  localparam logic [STEP_BITS-1:0] KEY_STEPS = STEP_BITS'(576 / LANES);
  localparam logic [STEP_BITS-1:0] FP8_STEPS = STEP_BITS'(512 / LANES);
  localparam logic [STEP_BITS-1:0] ROW_STEPS = STEP_BITS'(64 * PARTS);

  // PASS SEQUENCER STATE
  logic                 running;
  logic [1:0]           pass;           // score h0, score h1, accumulate h0, accumulate h1
  logic [3:0]           token;
  logic [STEP_BITS-1:0] step;           // score cycle of a token, or accumulator row part
  logic [2:0]           column;         // latent word mod 5
  logic [3:0]           offset;         // latent word div 5

  // TILE QUEUE STATE
  logic [1:0] entry_state [2];
  logic [4:0] entry_count [2];
  logic       entry_restart [2];
  logic [1:0] entry_wait;
  logic       command_pointer;
  logic       fill_pointer;
  logic       run_pointer;
  logic       done_pointer;

  // PASS CONTROL
  logic pass_head;
  logic pass_score;
  logic advance;
  logic step_end;
  logic pass_end;
  logic tile_end;
  logic tile_start;
  logic start_pointer;
  logic part;
  logic last_part;
  logic rotary;

  assign pass_head = pass[0];
  assign pass_score = !pass[1];
  assign advance = running && (pass_score || head_ready[pass_head]);
  assign step_end = pass_score ? step == KEY_STEPS - 1'b1 : token == 4'd15;
  assign pass_end = step_end && (pass_score ? token == 4'd15 : step == ROW_STEPS - 1'b1);
  assign tile_end = advance && pass_end && pass == 2'd3;
  assign start_pointer = running ? !run_pointer : run_pointer;
  assign tile_start = (!running || tile_end) && entry_state[start_pointer] == FILLED;
  assign part = PARTS == 2 && step[0];
  assign last_part = PARTS == 1 || step[0];
  assign rotary = pass_score && step >= FP8_STEPS;

  // TILE QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_state[0] <= FREE;
      entry_state[1] <= FREE;
      command_pointer <= 1'b0;
      fill_pointer <= 1'b0;
      done_pointer <= 1'b0;
      cmd_tile_done <= 1'b0;
    end else begin
      if (cmd_valid && cmd_op) begin
        entry_state[command_pointer] <= FILLING;
        command_pointer <= !command_pointer;
      end
      if (tile_filled) begin
        entry_state[fill_pointer] <= FILLED;
        fill_pointer <= !fill_pointer;
      end
      if (tile_start) begin
        entry_state[start_pointer] <= ACTIVE;
      end
      if (tile_written) begin
        entry_state[done_pointer] <= FREE;
        done_pointer <= !done_pointer;
      end
      cmd_tile_done <= tile_written;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_op) begin
      entry_count[command_pointer] <= cmd_count;
      entry_restart[command_pointer] <= cmd_restart;
    end
  end

  // DRAIN WAIT MARK
  // A restart tile that arrives while a drain is pending belongs to a younger pair, so its softmax
  // waits. Any low cycle of cmd_drain_hold ends that drain and clears every mark.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_wait <= 2'b00;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (cmd_valid && cmd_op && command_pointer == entry[0]) begin
          entry_wait[entry] <= cmd_restart && cmd_drain_hold;
        end else if (!cmd_drain_hold) begin
          entry_wait[entry] <= 1'b0;
        end
      end
    end
  end

  assign fill_buffer = fill_pointer;
  assign tile_count = entry_count[run_pointer];
  assign tile_restart = entry_restart[run_pointer];
  assign tile_wait = entry_wait[run_pointer];

  // LATENT WORD STEPS
  logic [2:0] column_next;
  logic [3:0] offset_next;
  logic [2:0] column_skip;
  logic [3:0] offset_skip;

  assign column_next = column == 3'd4 ? 3'd0 : column + 3'd1;
  assign offset_next = offset + 4'(column == 3'd4);
  assign column_skip = column >= 3'd3 ? column - 3'd3 : column + 3'd2;
  assign offset_skip = offset + 4'(column >= 3'd3);

  // PASS SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      run_pointer <= 1'b0;
      pass <= 2'd0;
      token <= 4'd0;
      step <= '0;
      column <= 3'd0;
      offset <= 4'd0;
      cmd_score_done <= 1'b0;
    end else begin
      cmd_score_done <= advance && pass_end && pass == 2'd1;

      if (tile_end) begin
        run_pointer <= !run_pointer;
      end
      if (!running || tile_end) begin
        running <= tile_start;
      end

      if (advance) begin
        if (pass_end) begin
          pass <= pass + 2'd1;
          token <= 4'd0;
          step <= '0;
          column <= 3'd0;
          offset <= 4'd0;
        end else if (pass_score) begin
          if (step_end) begin
            token <= token + 4'd1;
            step <= '0;
            column <= 3'd0;
            offset <= 4'd0;
          end else begin
            step <= step + 1'b1;
            if (LANES == 8 && rotary) begin
              // two rotary words a cycle
              column <= column_skip;
              offset <= offset_skip;
            end else if (rotary || last_part) begin
              column <= column_next;
              offset <= offset_next;
            end
          end
        end else begin
          token <= token + 4'd1;
          if (step_end) begin
            step <= step + 1'b1;
            if (last_part) begin
              column <= column_next;
              offset <= offset_next;
            end
          end
        end
      end
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    issue_score <= pass_score;
    issue_head <= pass_head;
    issue_buffer <= run_pointer;
    issue_token <= token;
    issue_row <= 6'(step >> (PARTS - 1));
    issue_part <= part;
    issue_first <= pass_score ? step == '0 : token == 4'd0;
    issue_last <= step_end;
    issue_rotary <= rotary;
    issue_column_a <= 5'b00001 << column;
    issue_column_b <= (LANES == 8 && rotary) ? 5'b00001 << column_next : 5'd0;
    issue_offset_a <= offset;
    issue_offset_b <= offset_next;
    issue_query_address <= (pass_head ? 8'd72 : 8'd0) + 8'(step >> (PARTS - 1));
  end

endmodule
