// AXI4 read arbiter

module wcj_axi_read_arb
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [1:0] req_valid,
  output logic [1:0] req_ready,
  input  logic [1:0][ADDR_W-1:0] req_addr,

  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [ADDR_W-1:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic axi_arid,

  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [BEAT_W-1:0] axi_rdata,
  input  logic axi_rlast,
  input  logic [1:0] axi_rresp,
  input  logic axi_rid,

  output logic [1:0] r_valid,
  output logic [BEAT_W-1:0] r_data,
  output logic r_last,
  output logic r_error,
  output logic outstanding
);
endmodule
