// Read assembly SRAM wrapper

module wcj_sram_64x256
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic req,
  input  logic write,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  bist_t bist,
  output logic bist_fail
);

  localparam int WIDTH = 256;

  logic req_q;
  logic write_q;
  logic [5:0] addr_q;
  logic [WIDTH-1:0] wdata_n_q;
  logic [WIDTH-1:0] rd_out;
  logic [2:0] check_q;
  logic [1:0] pattern_q;
  logic bist_hit;

  // Take the BIST bus into a local register first. It fans out from one
  // controller to every wrapper on the die, so it gets a whole cycle of
  // wire; the select stays unregistered so that the modes can hold it.
  bist_t bist_q;

  always_ff @(posedge clk) begin
    bist_q <= bist;
  end

  // Ignore BIST addresses of 64 and up
  assign bist_hit = bist_q.req && bist_q.addr[7:6] == 2'b00;

  // Register the access behind the BIST multiplexer
  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= bist.sel ? bist_hit : req;
    end
  end

  // Hold the write data inverted. The library's flip-flops have an inverted
  // output only, so this saves an inverter on every bit.
  always_ff @(posedge clk) begin
    write_q <= bist.sel ? bist_q.write : write;
    addr_q <= bist.sel ? bist_q.addr[5:0] : addr;
    wdata_n_q <= ~(bist.sel ? {WIDTH{bist_q.pattern}} : wdata);
  end

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(req_q),
    .we_in(write_q),
    .addr_in(addr_q),
    .wd_in(~wdata_n_q),
    .rd_out(rd_out)
  );

  // Register the read data in every cycle. The macro holds rd_out from one
  // read to the next, so rdata holds too and needs no load enable.
  always_ff @(posedge clk) begin
    rdata <= rd_out;
  end

  // Carry each BIST read along to its data. The write data register holds
  // the pattern of a BIST read as well, so the pattern is taken from it.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= '0;
    end else begin
      check_q <= {check_q[1:0], bist.sel && bist_hit && bist_q.check};
    end
    pattern_q <= {pattern_q[0], ~wdata_n_q[0]};
  end

  // Compare and keep a failure
  always_ff @(posedge clk) begin
    if (rst || bist_q.clear) begin
      bist_fail <= 1'b0;
    end else if (check_q[2] && rdata != {WIDTH{pattern_q[1]}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
