module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [255:0] mem [0:63];
  string own_path;

  import bench_fault_pkg::add_macro;
  import bench_fault_pkg::note_enable;

  initial begin
    own_path = $sformatf("%m");
    add_macro(own_path);
  end

  function automatic logic faulty();
    return bench_fault_pkg::fault_path.len() != 0 && own_path == bench_fault_pkg::fault_path;
  endfunction

  function automatic logic [255:0] read_word(input logic [255:0] word);
    logic [255:0] result;
    result = word;
    if (faulty()) begin
      result[bench_fault_pkg::fault_bit % 256] = bench_fault_pkg::fault_value;
    end
    return result;
  endfunction

  // Unknown controls with the clock running corrupt the whole array, as in a real macro.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      for (int i = 0; i < 64; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= read_word(mem[addr_in]);
    end
  end

  // ENABLE WATCH
  always @(posedge clk) begin
    if (bench_fault_pkg::watch_enables && ce_in !== 1'b0) begin
      note_enable(own_path);
    end
  end

endmodule
