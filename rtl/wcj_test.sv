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
  output logic bist_hold,
  output logic bist_busy
);

  logic run;
  logic done;
  logic fail;
  logic refused;

  wcj_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .run(run),
    .status({bist_fail, refused, fail, done, bist_busy})
  );

  wcj_mbist u_mbist (
    .clk(clk),
    .rst(rst),
    .run(run),
    .start_allowed(start_allowed),
    .bist(bist),
    .bist_fail(bist_fail),
    .clear_request(clear_request),
    .clear_busy(clear_busy),
    .bist_hold(bist_hold),
    .bist_busy(bist_busy),
    .done(done),
    .fail(fail),
    .refused(refused)
  );

endmodule
