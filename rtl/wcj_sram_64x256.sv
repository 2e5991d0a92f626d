// Read assembly SRAM wrapper

module wcj_sram_64x256
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic req,
  input  logic write,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  bist_t bist,
  output logic bist_fail
);
endmodule
