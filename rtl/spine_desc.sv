// Descriptor intake, decode and a four-entry queue.
module spine_desc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,               // BIST owns the memories

  // DESCRIPTOR PORT
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  // QUEUE HEAD
  output logic        head_valid,
  output logic [1:0]  head_opcode,        // 1 QUERY, 2 TILE, 3 FINISH
  output logic [1:0]  head_bank,
  output logic [4:0]  head_count,         // 0..16
  input  logic        head_pop,

  output logic        idle,
  output logic        desc_error,
  input  logic        desc_error_clear
);

  localparam int DEPTH = 4;

  // PIN REGISTERS
  logic       pin_valid;
  logic       pin_ready;                  // desc_ready in the cycle the beat was offered
  logic [3:0] pin_opcode;
  logic [1:0] pin_bank;
  logic [4:0] pin_count;

  logic [52:0] unused_fields;              // ignored descriptor bits

  assign unused_fields = {desc_data[59:18], desc_data[15:5]};

  always_ff @(posedge clk) begin
    pin_valid <= desc_valid;
    pin_opcode <= desc_data[63:60];
    pin_bank <= desc_data[17:16];
    pin_count <= desc_data[4:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= desc_ready;
    end
  end

  // DECODE
  logic       taken;
  logic       known;
  logic [4:0] count;

  assign taken = pin_valid && pin_ready;
  assign known = pin_opcode == 4'd1 || pin_opcode == 4'd2 || pin_opcode == 4'd3;
  assign count = (pin_count > 5'd16) ? 5'd16 : pin_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_error <= 1'b0;
    end else if (taken && !known) begin
      desc_error <= 1'b1;
    end else if (desc_error_clear) begin
      desc_error <= 1'b0;
    end
  end

  // QUEUE
  logic [DEPTH-1:0][8:0] entry;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            fill_level;
  logic [2:0]            fill_level_next;
  logic                  push;

  assign push = taken && known;
  assign fill_level_next = fill_level + {2'd0, push} - {2'd0, head_pop};

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {pin_opcode[1:0], pin_bank, count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill_level <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, head_pop};
      fill_level <= fill_level_next;
    end
  end

  assign head_valid = fill_level != 3'd0;
  assign {head_opcode, head_bank, head_count} = entry[read_pointer];

  // READY
  // A descriptor taken now reaches the queue a cycle later, so ready stays high only while the
  // queue can hold that one and the next.
  // Ready falls with the synchronized reset, as in the fill intake.
  logic ready_flop;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      ready_flop <= 1'b0;
    end else begin
      ready_flop <= fill_level_next + {2'd0, desc_ready} <= 3'(DEPTH - 1);
    end
  end

  assign desc_ready = ready_flop && rst_n;

  assign idle = !taken && fill_level == 3'd0;

endmodule
