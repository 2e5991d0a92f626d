// Two-stage synchroniser

module wcj_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Constraints and the crossing check find the first stage by its name
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
