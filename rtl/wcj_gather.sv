// Destage gather and backend stream

module wcj_gather
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [ADDR_W-1:0] log_base,
  input  logic [4:0] log_size,
  input  logic [PTR_W:0] head,
  input  logic [PTR_W:0] durable,

  input  logic member_valid,
  output logic member_ready,
  input  member_t member,

  input  loc_t held_query,
  output logic held_by_gather,

  input  logic [1:0] change_valid,
  input  change_t [1:0] change,

  output logic ar_valid,
  input  logic ar_ready,
  output logic [ADDR_W-1:0] ar_addr,
  input  logic r_valid,
  input  logic [BEAT_W-1:0] r_data,
  input  logic r_last,

  output logic be_valid,
  input  logic be_ready,
  output logic [BEAT_W-1:0] be_data,
  output logic be_last,

  output logic [1:0] retire_valid,
  input  logic [1:0] retire_ready,
  output retire_t [1:0] retire,
  input  logic [1:0] retire_done,
  input  retire_t [1:0] retire_done_info,

  output logic gather_start,
  output logic gather_end,
  output logic run_sent,
  output logic sector_sent,
  output logic empty,

  input  bist_t bist,
  output logic [7:0] bist_fail
);
endmodule
