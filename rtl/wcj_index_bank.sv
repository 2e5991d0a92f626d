// Index bank

module wcj_index_bank
  import wcj_pkg::*;
#(
  parameter logic BANK = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic [PTR_W-1:0] seg_mask,

  input  logic clear_start,
  output logic clear_busy,

  input  logic req_valid,
  output logic req_ready,
  input  bank_req_t req,
  output logic insert_done,
  output logic lookup_valid,
  output bank_rsp_t lookup_rsp,

  input  logic retire_valid,
  output logic retire_ready,
  input  retire_t retire,
  output logic retire_done,
  output retire_t retire_done_info,

  input  logic scan_valid,
  output logic scan_ready,
  input  logic [SET_W-1:0] scan_set,
  output logic scan_rsp_valid,
  output bank_rsp_t scan_rsp,

  output logic force_valid,
  output logic [SET_W-1:0] force_set,

  output logic change_valid,
  output change_t change,
  output logic delta_valid,
  output live_delta_t [WAYS-1:0] delta,

  input  bist_t bist,
  output logic [WAYS-1:0] bist_fail
);
endmodule
