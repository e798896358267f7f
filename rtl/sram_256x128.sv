// 256-word by 128-bit single-port SRAM with the BIST test mux on every input.
module sram_256x128 (
  input  logic           clk,
  input  logic           bist_sel,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [127:0]   wdata,
  input  logic           bist_ce,
  input  logic           bist_we,
  input  logic [7:0]     bist_addr,
  input  logic [127:0]   bist_wdata,
  output logic [127:0]   rdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (bist_sel ? bist_ce : ce),
    .we_in   (bist_sel ? bist_we : we),
    .addr_in (bist_sel ? bist_addr : addr),
    .wd_in   (bist_sel ? bist_wdata : wdata),
    .rd_out  (rdata)
  );

endmodule
