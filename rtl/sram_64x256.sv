// 64-word by 256-bit single-port SRAM with the BIST test mux on every input.
module sram_64x256 (
  input  logic           clk,
  input  logic           bist_sel,
  input  logic           ce,
  input  logic           we,
  input  logic [5:0]     addr,
  input  logic [255:0]   wdata,
  input  logic           bist_ce,
  input  logic           bist_we,
  input  logic [5:0]     bist_addr,
  input  logic [255:0]   bist_wdata,
  output logic [255:0]   rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (bist_sel ? bist_ce : ce),
    .we_in   (bist_sel ? bist_we : we),
    .addr_in (bist_sel ? bist_addr : addr),
    .wd_in   (bist_sel ? bist_wdata : wdata),
    .rd_out  (rdata)
  );

endmodule
