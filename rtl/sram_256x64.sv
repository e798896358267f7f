// 256-word by 64-bit single-port SRAM with the BIST test mux on every input.
module sram_256x64 (
  input  logic           clk,
  input  logic           bist_sel,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [63:0]    wdata,
  input  logic           bist_ce,
  input  logic           bist_we,
  input  logic [7:0]     bist_addr,
  input  logic [63:0]    bist_wdata,
  output logic [63:0]    rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (bist_sel ? bist_ce : ce),
    .we_in   (bist_sel ? bist_we : we),
    .addr_in (bist_sel ? bist_addr : addr),
    .wd_in   (bist_sel ? bist_wdata : wdata),
    .rd_out  (rdata)
  );

endmodule
