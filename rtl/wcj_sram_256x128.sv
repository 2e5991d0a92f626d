// Staging and gather SRAM wrapper

module wcj_sram_256x128
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic req,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  bist_t bist,
  output logic bist_fail
);
endmodule
