// Two-entry skid buffer

module wcj_skid #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic in_fire;
  logic out_free;

  // in_ready is the inverse of a flop, so no path runs from out_ready to it
  assign in_ready = !skid_valid;
  assign in_fire = in_valid && !skid_valid;
  assign out_free = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || in_fire;
      end
      skid_valid <= !out_free && (skid_valid || in_fire);
    end
  end

  // Load the output from the skid entry first, so that order is kept
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
