// Memory BIST for the thirteen macros of one bank.
module bank_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         done,
  output logic [12:0]  fail,               // latent0..9, query, acc0, acc1
  output logic [12:0]  mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [12:0][1:0] mem_pattern,  // data pattern per macro, in fail order
  input  logic [639:0] latent_rdata,
  input  logic [127:0] query_rdata,
  input  logic [511:0] acc_rdata
);

  localparam int BYTES = 160;
  localparam int FULL_DEPTH_BYTES = 96;     // latent and query bytes, below the accumulator bytes

  logic       op_ce;
  logic       op_ce_low;
  logic       compare_valid;
  logic       compare_valid_low;
  logic [1:0] compare_data;
  logic       update_valid;
  logic       update_valid_low;

  mbist_engine #(
    .ADDR_BITS   (8),
    .LOW_BITS    (6),
    .DATA_COPIES (13)
  ) u_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .done              (done),
    .op_ce             (op_ce),
    .op_ce_low         (op_ce_low),
    .op_we             (mem_we),
    .op_addr           (mem_addr),
    .op_data           (mem_pattern),
    .compare_valid     (compare_valid),
    .compare_valid_low (compare_valid_low),
    .compare_data      (compare_data),
    .update_valid      (update_valid),
    .update_valid_low  (update_valid_low)
  );

  // MACRO INPUTS
  assign mem_ce = {op_ce_low, op_ce_low, {11{op_ce}}};

  // BYTE COMPARE
  // Only an XOR and an 8-input OR follow the macro access, so the read data needs no register of its own.
  logic [1279:0]      read_data;
  logic [7:0]         expected_byte;
  logic [BYTES-1:0]   mismatch;

  assign read_data = {acc_rdata, query_rdata, latent_rdata};
  assign expected_byte = {4{compare_data}};

  always_ff @(posedge clk) begin
    for (int index = 0; index < BYTES; index++) begin
      if (index < FULL_DEPTH_BYTES ? compare_valid : compare_valid_low) begin
        mismatch[index] <= |(read_data[8*index +: 8] ^ expected_byte);
      end
    end
  end

  // STICKY FAIL BITS
  logic [12:0] macro_mismatch;

  for (genvar macro = 0; macro < 10; macro++) begin : g_latent
    assign macro_mismatch[macro] = update_valid && |mismatch[8*macro +: 8];
  end

  assign macro_mismatch[10] = update_valid && |mismatch[80 +: 16];
  assign macro_mismatch[11] = update_valid_low && |mismatch[96 +: 32];
  assign macro_mismatch[12] = update_valid_low && |mismatch[128 +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= '0;
    end else begin
      fail <= fail | macro_mismatch;
    end
  end

endmodule
