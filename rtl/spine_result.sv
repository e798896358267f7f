// Result staging and the two-entry output stage at the south edge.
module spine_result (
  input  logic              clk,
  input  logic              rst_n,

  // MERGED BEATS
  input  logic              merged_valid,
  input  logic              merged_last,
  input  logic [255:0]      merged_data,
  input  logic              read_issued,        // the drain issued a read that yields a beat
  output logic              hold_reads,         // staging is in use
  output logic              result_sent,        // the last beat of head 1 was taken

  // STAGING MACROS
  output logic [1:0]        stage_ce,
  output logic              stage_we,
  output logic [5:0]        stage_addr,
  output logic [255:0]      stage_wdata,
  input  logic [1:0][255:0] stage_rdata,

  // RESULT PORT
  output logic              res_valid,
  input  logic              res_ready,
  output logic              res_last,
  output logic [255:0]      res_data
);

  localparam logic [6:0] INDEX_LAST = 7'd64;

  // OUTPUT ENTRIES
  logic [1:0][255:0] entry_data;
  logic [1:0]        entry_last;
  logic [1:0]        entry_valid;
  logic              write_pointer;
  logic              entry_free;

  assign entry_free = !entry_valid[write_pointer];

  // ARRIVAL POSITION
  // Beats arrive in order, 65 per head, so the position gives the staging address.
  logic       arrival_head;
  logic [6:0] arrival_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_head <= 1'b0;
      arrival_index <= '0;
    end else if (merged_valid) begin
      if (arrival_index == INDEX_LAST) begin
        arrival_head <= !arrival_head;
        arrival_index <= '0;
      end else begin
        arrival_index <= arrival_index + 7'd1;
      end
    end
  end

  // ROUTING
  // A beat goes straight to a free entry unless staging is in use. Once one beat is staged, the
  // drain stops issuing reads, the beats still in flight follow it into staging, and staging is
  // read empty before the drain may go on.
  logic       staging;
  logic       direct;
  logic       to_stage;
  logic [3:0] in_flight;
  logic [4:0] staged_count;                    // at most about twelve

  assign direct = merged_valid && !staging && entry_free;
  assign to_stage = merged_valid && !direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {3'd0, read_issued} - {3'd0, merged_valid};
    end
  end

  // STAGING READ BACK
  // A read is issued only when an entry will be free for its data two cycles later, without
  // counting on res_ready, and never while a beat is still on its way to staging.
  logic       read_head;
  logic [6:0] read_index;
  logic       read_issue;
  logic       read_sent;                       // macro access cycle
  logic       read_sent_head;
  logic       read_sent_last;
  logic       read_back;                       // read data on stage_rdata
  logic       read_back_head;
  logic       read_back_last;
  logic [1:0] free_entries;
  logic [1:0] pending_writes;

  assign free_entries = {1'b0, !entry_valid[0]} + {1'b0, !entry_valid[1]};
  assign pending_writes = {1'b0, read_sent} + {1'b0, read_back};
  assign read_issue = staging && staged_count != 5'd0 && in_flight == 4'd0 && free_entries > pending_writes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging <= 1'b0;
      staged_count <= '0;
      read_sent <= 1'b0;
      read_back <= 1'b0;
    end else begin
      if (to_stage) begin
        staging <= 1'b1;
      end else if (staged_count == 5'd0 && !read_sent && !read_back && in_flight == 4'd0) begin
        staging <= 1'b0;
      end
      staged_count <= staged_count + {4'd0, to_stage} - {4'd0, read_issue};
      read_sent <= read_issue;
      read_back <= read_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (to_stage && !staging) begin
      read_head <= arrival_head;
      read_index <= arrival_index;
    end else if (read_issue) begin
      if (read_index == INDEX_LAST) begin
        read_head <= !read_head;
        read_index <= '0;
      end else begin
        read_index <= read_index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_sent_head <= read_head;
    read_sent_last <= read_index == INDEX_LAST;
    read_back_head <= read_sent_head;
    read_back_last <= read_sent_last;
  end

  assign hold_reads = staging;

  // STAGING MACRO INPUTS
  // Every macro input comes from a register. Head h is staged in u_stage<h> at the beat index
  // modulo 64, which cannot collide because at most about ten beats are staged at a time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_ce <= '0;
      stage_we <= 1'b0;
    end else begin
      stage_ce[0] <= to_stage ? !arrival_head : read_issue && !read_head;
      stage_ce[1] <= to_stage ? arrival_head : read_issue && read_head;
      stage_we <= to_stage;
    end
  end

  always_ff @(posedge clk) begin
    stage_addr <= to_stage ? arrival_index[5:0] : read_index[5:0];
    stage_wdata <= merged_data;
  end

  // ENTRY WRITE
  logic         write_valid;
  logic [255:0] write_data;
  logic         write_last;

  assign write_valid = direct || read_back;
  assign write_data = read_back ? stage_rdata[read_back_head] : merged_data;
  assign write_last = read_back ? read_back_last : merged_last;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_data[write_pointer] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      entry_last <= '0;
    end else if (write_valid) begin
      write_pointer <= !write_pointer;
      entry_last[write_pointer] <= write_last;
    end
  end

  // READ POINTER COPIES
  // res_ready arrives late, so it loads only these flops and the valid bits. Each of copies 0..7
  // selects 32 bits of res_data and copy 8 selects res_valid and res_last. keep stops synthesis
  // from merging the copies back into one flop with a 258-load net.
  logic [8:0] read_pointer;

  for (genvar copy = 0; copy < 9; copy++) begin : g_read_pointer
    (* keep = "true" *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[copy] <= 1'b0;
      end else begin
        read_pointer[copy] <= read_pointer[copy] ^ (res_ready && entry_valid[read_pointer[copy]]);
      end
    end
  end

  always_comb begin
    for (int copy = 0; copy < 8; copy++) begin
      res_data[32 * copy +: 32] = entry_data[read_pointer[copy]][32 * copy +: 32];
    end
  end

  // Valid falls with the synchronized reset, a cycle before the entries are cleared.
  assign res_valid = entry_valid[read_pointer[8]] && rst_n;
  assign res_last = entry_last[read_pointer[8]];

  logic taken;

  assign taken = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      result_sent <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        entry_valid[index] <= (write_valid && write_pointer == index[0])
                              || (entry_valid[index] && !(taken && read_pointer[8] == index[0]));
      end
      result_sent <= taken && res_last && res_data[65];
    end
  end

endmodule
