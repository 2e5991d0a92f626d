// Small FIFO with a registered head

module wcj_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic full,

  input  logic pop,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_W = $clog2(DEPTH+1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic do_pop;
  logic do_push;
  logic [COUNT_W-1:0] fill;
  logic [COUNT_W-1:0] count_next;

  assign do_pop = pop && out_valid;
  assign do_push = push && !full;
  assign fill = count - COUNT_W'(do_pop);
  assign count_next = fill + COUNT_W'(do_push);
  assign out_data = entry[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      out_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      count <= count_next;
      out_valid <= count_next != '0;
      full <= count_next == COUNT_W'(DEPTH);
    end
  end

  // Never push into a full FIFO
  assert property (@(posedge clk) disable iff (rst) !(push && full));

  // Shift toward the head on a pop and write behind the last entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] behind;

    if (i < DEPTH - 1) begin : g_inner
      assign behind = entry[i+1];
    end else begin : g_last
      assign behind = entry[i];
    end

    always_ff @(posedge clk) begin
      if (do_push && fill == COUNT_W'(i)) begin
        entry[i] <= push_data;
      end else if (do_pop) begin
        entry[i] <= behind;
      end
    end
  end

endmodule
