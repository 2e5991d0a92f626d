// Two-stage synchroniser

module wcj_sync (
  input  logic clk,
  input  logic d,
  output logic q
);
endmodule
