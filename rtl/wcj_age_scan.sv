// Age scanner

module wcj_age_scan
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic [PTR_W:0] head,
  input  logic [PTR_W:0] tail,
  input  logic [4:0] log_size,
  input  logic [PTR_W-1:0] age_limit,
  input  logic pressure,

  output logic [1:0] scan_valid,
  input  logic [1:0] scan_ready,
  output logic [1:0][SET_W-1:0] scan_set,
  input  logic [1:0] scan_rsp_valid,
  input  bank_rsp_t [1:0] scan_rsp,

  input  logic [1:0] force_valid,
  input  logic [1:0][SET_W-1:0] force_set,

  input  logic [1:0] change_valid,
  input  change_t [1:0] change,

  output logic offer_valid,
  input  logic offer_ready,
  output extent_t offer,
  output logic offer_force,
  output logic forced
);
endmodule
