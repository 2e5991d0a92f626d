// Destage window and run builder

module wcj_window
  import wcj_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input  logic clk,
  input  logic rst,
  input  logic [15:0] run_hold,

  input  logic offer_valid,
  output logic offer_ready,
  input  extent_t offer,
  input  logic offer_force,

  output loc_t held_query,
  input  logic held_by_gather,

  input  logic [1:0] change_valid,
  input  change_t [1:0] change,

  output logic member_valid,
  input  logic member_ready,
  output member_t member,

  output logic empty
);
endmodule
