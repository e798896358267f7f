// Two-flop synchronizer for one bit entering the clk domain.
module sync_2ff #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic capture;                // first stage, may go metastable
  logic stable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      capture <= d;
      stable <= capture;
    end
  end

  assign q = stable;

endmodule
