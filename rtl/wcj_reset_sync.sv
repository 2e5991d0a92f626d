// Reset synchroniser

module wcj_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);
endmodule
