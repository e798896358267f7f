// Descriptor sequencing, bank credits and the drain of a finished head pair.
module spine_seq (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            hold,               // BIST owns the memories

  // QUEUE HEAD
  input  logic            head_valid,
  input  logic [1:0]      head_opcode,
  input  logic [1:0]      head_bank,
  input  logic [4:0]      head_count,
  output logic            head_pop,

  // FILL
  output logic            fill_start,
  output logic            fill_query,
  output logic            fill_drop,
  output logic [1:0]      fill_bank,
  input  logic            fill_done,

  // BANK COMMANDS
  output logic [3:0]      cmd_valid,
  output logic            cmd_op,
  output logic [4:0]      cmd_count,
  output logic            cmd_restart,
  output logic [3:0]      cmd_drain_hold,
  output logic            cmd_rd_valid,
  output logic            cmd_rd_head,
  output logic [6:0]      cmd_rd_row,
  input  logic [3:0]      cmd_score_done,
  input  logic [3:0]      cmd_tile_done,

  // MERGE AND RESULT
  output logic [3:0]      member_flags,       // banks that took a tile in the drained pair
  output logic            read_issued,        // a read that yields a result beat
  input  logic            hold_reads,         // staging is in use
  input  logic            drain_returned,     // the last read of the drain is back
  input  logic            result_sent,        // the last beat of head 1 was taken

  output logic            idle
);

  localparam logic [1:0] OP_QUERY = 2'd1;
  localparam logic [1:0] OP_TILE = 2'd2;
  localparam logic [1:0] OP_FINISH = 2'd3;

  // Drain steps of one head: head state, two idle cycles for the merge scale, rows 0..63, and the
  // head state again, which the merge turns into the L beat.
  localparam logic [6:0] STEP_FIRST_ROW = 7'd3;
  localparam logic [6:0] STEP_LAST = 7'd67;
  localparam logic [6:0] ROW_STATE = 7'd64;

  // BANK EVENTS
  logic [3:0] score_done;
  logic [3:0] tile_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_done <= '0;
      tile_done <= '0;
    end else begin
      score_done <= cmd_score_done;
      tile_done <= cmd_tile_done;
    end
  end

  // DESCRIPTOR DECISION
  logic            streaming;                 // beats of the head descriptor are flowing
  logic            pair_open;
  logic [3:0]      taking_part;
  logic [3:0][1:0] outstanding;               // tiles issued and not yet done
  logic [3:0][1:0] unscored;                  // tiles whose score passes have not ended
  logic            drain_pending;
  logic            drain_running;
  logic            drain_returning;
  logic            draining;
  logic            result_busy;               // a result has not fully left the port

  logic            ready_to_decide;
  logic            start_query;
  logic            start_tile;
  logic            start_drop;
  logic            start_finish;
  logic [3:0]      tile_issue;

  assign draining = drain_pending || drain_running || drain_returning;
  assign ready_to_decide = head_valid && !streaming && !hold;

  always_comb begin
    start_query = 1'b0;
    start_tile = 1'b0;
    start_drop = 1'b0;
    start_finish = 1'b0;
    if (ready_to_decide) begin
      case (head_opcode)
        OP_QUERY: start_query = unscored == '0;
        OP_TILE: begin
          start_drop = head_count == 5'd0;
          start_tile = head_count != 5'd0 && outstanding[head_bank] != 2'd2;
        end
        OP_FINISH: start_finish = !draining;
        default: ;
      endcase
    end
    for (int b = 0; b < 4; b++) begin
      tile_issue[b] = start_tile && head_bank == 2'(b);
    end
  end

  assign fill_start = start_query || start_tile || start_drop;
  assign fill_query = head_opcode == OP_QUERY;
  assign fill_drop = start_drop;
  assign fill_bank = head_bank;
  assign head_pop = start_finish || (streaming && fill_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
    end else if (fill_start) begin
      streaming <= 1'b1;
    end else if (fill_done) begin
      streaming <= 1'b0;
    end
  end

  // PAIR STATE
  // A bank restarts its head state at its first tile with valid tokens after the pair opens.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_open <= 1'b0;
      taking_part <= '0;
    end else if (start_finish) begin
      pair_open <= 1'b0;
      taking_part <= '0;
    end else begin
      pair_open <= pair_open || start_query || start_tile;
      taking_part <= taking_part | tile_issue;
    end
  end

  // CREDITS
  logic [3:0][1:0] outstanding_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      outstanding_next[b] = outstanding[b] + {1'b0, tile_issue[b]} - {1'b0, tile_done[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      unscored <= '0;
    end else begin
      outstanding <= outstanding_next;
      for (int b = 0; b < 4; b++) begin
        unscored[b] <= unscored[b] + {1'b0, tile_issue[b]} - {1'b0, score_done[b]};
      end
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= start_query ? 4'b1111 : tile_issue;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op <= start_tile;
    cmd_count <= head_count;
    cmd_restart <= !taking_part[head_bank];
  end

  // FINISH SNAPSHOT
  // The drain waits for every tile that was issued before the FINISH, and tiles end in order in a
  // bank, so it is enough to count that many tile_done pulses per bank.
  logic [3:0][1:0] awaited;
  logic [3:0][1:0] awaited_next;
  logic            drain_start;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (start_finish) begin
        awaited_next[b] = outstanding_next[b];
      end else begin
        awaited_next[b] = awaited[b] - {1'b0, tile_done[b] && awaited[b] != 2'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaited <= '0;
    end else begin
      awaited <= awaited_next;
    end
  end

  assign drain_start = drain_pending && awaited == '0 && !result_busy;

  always_ff @(posedge clk) begin
    if (start_finish) begin
      member_flags <= taking_part;
    end
  end

  // DRAIN
  logic       drain_head;
  logic [6:0] drain_step;
  logic       issue;
  logic       advance;

  logic       gap;

  assign gap = drain_step != 7'd0 && drain_step < STEP_FIRST_ROW;
  assign issue = drain_running && !hold_reads && !gap;
  assign advance = drain_running && (gap || !hold_reads);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
      drain_running <= 1'b0;
      drain_returning <= 1'b0;
      result_busy <= 1'b0;
      drain_head <= 1'b0;
      drain_step <= '0;
    end else begin
      if (start_finish) begin
        drain_pending <= 1'b1;
      end else if (drain_start) begin
        drain_pending <= 1'b0;
      end

      if (drain_start) begin
        drain_running <= 1'b1;
        drain_head <= 1'b0;
        drain_step <= '0;
      end else if (advance) begin
        if (drain_step != STEP_LAST) begin
          drain_step <= drain_step + 7'd1;
        end else begin
          drain_step <= '0;
          drain_head <= 1'b1;
          drain_running <= !drain_head;
        end
      end

      if (advance && drain_step == STEP_LAST && drain_head) begin
        drain_returning <= 1'b1;
      end else if (drain_returned) begin
        drain_returning <= 1'b0;
      end

      if (drain_start) begin
        result_busy <= 1'b1;
      end else if (result_sent) begin
        result_busy <= 1'b0;
      end
    end
  end

  // The hold rises with the FINISH and lasts until the last head state read is back at the spine.
  // A bank marks a restart tile that arrives while it is high, so only tiles of a younger pair wait.
  // The hold always falls for at least one cycle between two drains, which clears every mark.
  logic draining_next;

  assign draining_next = start_finish || drain_pending || drain_running || (drain_returning && !drain_returned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_drain_hold <= '0;
    end else begin
      cmd_drain_hold <= {4{draining_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_rd_valid <= 1'b0;
    end else begin
      cmd_rd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    cmd_rd_head <= drain_head;
    cmd_rd_row <= (drain_step == 7'd0 || drain_step == STEP_LAST) ? ROW_STATE : drain_step - STEP_FIRST_ROW;
  end

  assign read_issued = issue && drain_step >= STEP_FIRST_ROW;

  assign idle = !head_valid && !streaming && !pair_open && outstanding == '0 && !draining && !result_busy;

endmodule
