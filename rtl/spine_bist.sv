// Memory BIST for the two staging macros of the spine.
module spine_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         done,
  output logic [1:0]   fail,               // stage0, stage1
  output logic [1:0]   mem_ce,
  output logic         mem_we,
  output logic [5:0]   mem_addr,
  output logic [255:0] mem_wdata,
  input  logic [511:0] stage_rdata
);

  localparam int BYTES = 64;

  logic       op_ce;
  logic [1:0] op_data;
  logic       compare_valid;
  logic [1:0] compare_data;
  logic       update_valid;

  // Both staging macros are full depth, so the outputs for shorter macros stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  mbist_engine #(
    .ADDR_BITS (6),
    .LOW_BITS  (6)
  ) u_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .done              (done),
    .op_ce             (op_ce),
    .op_ce_low         (),
    .op_we             (mem_we),
    .op_addr           (mem_addr),
    .op_data           (op_data),
    .compare_valid     (compare_valid),
    .compare_valid_low (),
    .compare_data      (compare_data),
    .update_valid      (update_valid),
    .update_valid_low  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // MACRO INPUTS
  assign mem_ce = {2{op_ce}};
  assign mem_wdata = {128{op_data}};

  // BYTE COMPARE
  logic [7:0]       expected_byte;
  logic [BYTES-1:0] mismatch;

  assign expected_byte = {4{compare_data}};

  always_ff @(posedge clk) begin
    for (int index = 0; index < BYTES; index++) begin
      if (compare_valid) begin
        mismatch[index] <= |(stage_rdata[8*index +: 8] ^ expected_byte);
      end
    end
  end

  // STICKY FAIL BITS
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= '0;
    end else begin
      fail[0] <= fail[0] || (update_valid && |mismatch[0 +: 32]);
      fail[1] <= fail[1] || (update_valid && |mismatch[32 +: 32]);
    end
  end

endmodule
