// Test controller

module wcj_test
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  input  logic start_allowed,
  output bist_t bist,
  input  logic [21:0] bist_fail,
  output logic clear_request,
  input  logic clear_busy,
  output logic bist_busy
);
endmodule
