// March C- sequencer with solid and checkerboard backgrounds, shared by the bank and spine BIST.
module mbist_engine #(
  parameter int ADDR_BITS = 8,
  parameter int LOW_BITS = 6,                   // depth of the smaller macros, as address bits
  parameter int DATA_COPIES = 1                 // one data register per macro group
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 done,

  // MACRO OPERATION
  output logic                 op_ce,
  output logic                 op_ce_low,       // op_ce for macros of 2**LOW_BITS words
  output logic                 op_we,
  output logic [ADDR_BITS-1:0] op_addr,
  output logic [DATA_COPIES-1:0][1:0] op_data, // bit pattern: [0] even bits, [1] odd bits

  // READ DATA CHECK
  output logic                 compare_valid,   // read data of the macros is on rd_out
  output logic                 compare_valid_low,
  output logic [1:0]           compare_data,
  output logic                 update_valid,    // registered mismatch of that read is ready
  output logic                 update_valid_low
);

  localparam logic [ADDR_BITS-1:0] LAST_ADDR = '1;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // SEQUENCE POSITION
  logic                 running;
  logic                 checkerboard;           // 0 solid background, 1 checkerboard
  logic [2:0]           element;
  logic                 second;                 // second operation of a two-operation element
  logic [ADDR_BITS-1:0] addr;

  logic two_ops;
  logic descending;
  logic is_write;
  logic value;
  logic element_end;
  logic sequence_end;
  logic low_range;
  logic [ADDR_BITS-1:0] next_element_addr;

  // Elements 0 to 5 are w0 up, (r0,w1) up, (r1,w0) up, (r0,w1) down, (r1,w0) down and r0 up.
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign is_write = (element == 3'd0) || second;
  assign value = two_ops && (second == element[0]);   // data bit before the checkerboard is applied
  assign element_end = (!two_ops || second) && (descending ? (addr == '0) : (addr == LAST_ADDR));
  assign sequence_end = element_end && (element == LAST_ELEMENT) && checkerboard;
  assign next_element_addr = ((element == 3'd2) || (element == 3'd3)) ? LAST_ADDR : '0;
  assign low_range = int'(addr) < 2 ** LOW_BITS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      addr <= '0;
    end else if (start) begin
      running <= 1'b1;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      addr <= '0;
    end else if (running) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (sequence_end) begin
          running <= 1'b0;
        end else if (element_end) begin
          addr <= next_element_addr;
          if (element == LAST_ELEMENT) begin
            element <= 3'd0;
            checkerboard <= 1'b1;
          end else begin
            element <= element + 3'd1;
          end
        end else if (descending) begin
          addr <= addr - 1'b1;
        end else begin
          addr <= addr + 1'b1;
        end
      end
    end
  end

  // OPERATION REGISTERS
  logic op_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ce <= 1'b0;
      op_ce_low <= 1'b0;
      op_we <= 1'b0;
      op_addr <= '0;
      op_last <= 1'b0;
    end else begin
      op_ce <= running && !start;
      op_ce_low <= running && !start && low_range;
      op_we <= is_write;
      op_addr <= addr;
      op_last <= running && !start && sequence_end;
    end
  end

  // DATA REGISTER COPIES
  // One data register fed every macro's test mux, over 600 loads per bit across the bank, and
  // missed setup by 429 ps at SS. Each copy is placed beside its own macros, and keep stops
  // synthesis from merging the copies.
  for (genvar copy = 0; copy < DATA_COPIES; copy++) begin : g_data
    (* keep = "true" *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_data[copy] <= 2'b00;
      end else begin
        op_data[copy][0] <= value ^ (checkerboard && addr[0]);
        op_data[copy][1] <= value ^ (checkerboard && !addr[0]);
      end
    end
  end

  // CHECK PIPELINE
  logic compare_last;
  logic update_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_valid_low <= 1'b0;
      compare_data <= 2'b00;
      compare_last <= 1'b0;
      update_valid <= 1'b0;
      update_valid_low <= 1'b0;
      update_last <= 1'b0;
      done <= 1'b0;
    end else begin
      compare_valid <= op_ce && !op_we;
      compare_valid_low <= op_ce_low && !op_we;
      compare_data <= op_data[0];
      compare_last <= op_last && !start;
      update_valid <= compare_valid;
      update_valid_low <= compare_valid_low;
      update_last <= compare_last && !start;
      if (start) begin
        done <= 1'b0;
      end else if (update_last) begin
        done <= 1'b1;
      end
    end
  end

endmodule
