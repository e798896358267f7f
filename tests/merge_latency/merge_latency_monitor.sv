module merge_latency_monitor #(
  parameter int LIMIT = 10
) (
  input logic                 clk,
  input logic                 rst_n_sync,

  // DRAIN COMMANDS AT THE BANK PINS
  input logic                 cmd_rd_valid,
  input logic                 cmd_rd_head,
  input logic [6:0]           cmd_rd_row,

  // ACCUMULATOR MACRO PINS
  input logic [3:0]           bist_select,       // bank 0 nw, 1 ne, 2 sw, 3 se
  input logic [3:0][1:0]      acc_ce,            // [bank][head]
  input logic [3:0][1:0]      acc_we,
  input logic [3:0][1:0][5:0] acc_address,

  // RESULT PORT
  input logic                 res_valid,
  input logic                 res_ready,
  input logic                 res_last,
  input logic [255:0]         res_data
);

  // A drain read sampled by the bank's pin register at edge n reaches the macro at edge n + 2,
  // through the address register behind the test mux.
  localparam int MACRO_DELAY = 2;
  localparam int STATE_ROW = 64;
  localparam int HEAD_ROWS = 64;

  typedef struct {
    longint edge_index;
    bit     head;
    int     row;
  } read_t;

  read_t  issued [$];
  read_t  drained [$];
  longint edge_index = 0;
  int     result_head = 0;
  int     result_row = 0;
  int     rows_seen = 0;
  longint worst = -1;
  read_t  worst_read;

  always @(posedge clk) begin
    read_t read;
    longint latency;

    edge_index++;

    if (rst_n_sync !== 1'b1) begin
      issued.delete();
      drained.delete();
      result_head = 0;
      result_row = 0;
    end else begin

      // DRAIN READ COMMANDS
      if (cmd_rd_valid === 1'b1 && cmd_rd_row != STATE_ROW) begin
        read.edge_index = edge_index + MACRO_DELAY;
        read.head = cmd_rd_head;
        read.row = int'(cmd_rd_row);
        issued.push_back(read);
      end

      // MACRO READS
      while (issued.size() != 0 && issued[0].edge_index == edge_index) begin
        read = issued.pop_front();
        for (int bank = 0; bank < 4; bank++) begin
          if (bist_select[bank] !== 1'b0
              || acc_ce[bank][read.head] !== 1'b1
              || acc_we[bank][read.head] !== 1'b0
              || acc_address[bank][read.head] !== 6'(read.row)) begin
            $fatal(1, "bank %0d: head %0d row %0d was not read from u_acc%0d at edge %0d (bist %b ce %b we %b address %0d)",
                   bank, read.head, read.row, read.head, edge_index, bist_select[bank],
                   acc_ce[bank][read.head], acc_we[bank][read.head], acc_address[bank][read.head]);
          end
        end
        drained.push_back(read);
      end

      // RESULT BEATS
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        if (res_last === 1'b1) begin
          if (result_row != HEAD_ROWS || res_data[65] !== 1'(result_head)) begin
            $fatal(1, "last beat of head %0d after %0d rows, with head index %b", result_head, result_row,
                   res_data[65]);
          end
          result_head = 1 - result_head;
          result_row = 0;
        end else begin
          if (drained.size() == 0) begin
            $fatal(1, "row %0d of head %0d left without a drain read", result_row, result_head);
          end
          read = drained.pop_front();
          if (read.head != 1'(result_head) || read.row != result_row) begin
            $fatal(1, "port sent row %0d of head %0d, but the oldest drained read is row %0d of head %0d",
                   result_row, result_head, read.row, read.head);
          end
          latency = edge_index - read.edge_index;
          if (latency > LIMIT) begin
            $fatal(1, "row %0d of head %0d took %0d cycles from the accumulator read to the result port, limit %0d",
                   read.row, read.head, latency, LIMIT);
          end
          if (latency > worst) begin
            worst = latency;
            worst_read = read;
          end
          rows_seen++;
          result_row++;
        end
      end
    end
  end

  // VERDICT
  // A $fatal in a final block leaves the exit status at 0 under this simulator, so the make target
  // also looks for the figure and for a fatal message.
  final begin
    if (rows_seen == 0) begin
      $fatal(1, "no drained row reached the result port");
    end else begin
      $display("merge latency: %0d rows, worst %0d cycles at row %0d of head %0d", rows_seen, worst,
               worst_read.row, worst_read.head);
      $display("FIGURE merge_latency_cycles %0d", worst);
    end
    if (drained.size() != 0) begin
      $fatal(1, "%0d drained rows never reached the result port", drained.size());
    end
  end

endmodule

bind bukhara_attn merge_latency_monitor u_merge_latency_monitor (
  .clk          (clk),
  .rst_n_sync   (rst_n_sync),
  .cmd_rd_valid (cmd_rd_valid),
  .cmd_rd_head  (cmd_rd_head),
  .cmd_rd_row   (cmd_rd_row),
  .bist_select  ({u_bank_se.bist_select, u_bank_sw.bist_select, u_bank_ne.bist_select, u_bank_nw.bist_select}),
  .acc_ce       ({u_bank_se.u_acc1.u_macro.ce_in, u_bank_se.u_acc0.u_macro.ce_in,
                  u_bank_sw.u_acc1.u_macro.ce_in, u_bank_sw.u_acc0.u_macro.ce_in,
                  u_bank_ne.u_acc1.u_macro.ce_in, u_bank_ne.u_acc0.u_macro.ce_in,
                  u_bank_nw.u_acc1.u_macro.ce_in, u_bank_nw.u_acc0.u_macro.ce_in}),
  .acc_we       ({u_bank_se.u_acc1.u_macro.we_in, u_bank_se.u_acc0.u_macro.we_in,
                  u_bank_sw.u_acc1.u_macro.we_in, u_bank_sw.u_acc0.u_macro.we_in,
                  u_bank_ne.u_acc1.u_macro.we_in, u_bank_ne.u_acc0.u_macro.we_in,
                  u_bank_nw.u_acc1.u_macro.we_in, u_bank_nw.u_acc0.u_macro.we_in}),
  .acc_address  ({u_bank_se.u_acc1.u_macro.addr_in, u_bank_se.u_acc0.u_macro.addr_in,
                  u_bank_sw.u_acc1.u_macro.addr_in, u_bank_sw.u_acc0.u_macro.addr_in,
                  u_bank_ne.u_acc1.u_macro.addr_in, u_bank_ne.u_acc0.u_macro.addr_in,
                  u_bank_nw.u_acc1.u_macro.addr_in, u_bank_nw.u_acc0.u_macro.addr_in}),
  .res_valid    (res_valid),
  .res_ready    (res_ready),
  .res_last     (res_last),
  .res_data     (res_data)
);
