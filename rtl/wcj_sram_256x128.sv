// Staging and gather SRAM wrapper

module wcj_sram_256x128
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic req,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  bist_t bist,
  output logic bist_fail
);

  localparam int WIDTH = 128;

  logic access;
  logic load_data;
  logic req_q;
  logic read_q;
  logic write_q;
  logic [7:0] addr_q;
  logic [WIDTH-1:0] wdata_n_q;
  logic [WIDTH-1:0] rd_out;
  logic [2:0] check_q;
  logic [1:0] pattern_q;

  // Take the BIST bus, its select included, into a local register first. It
  // fans out from one controller to every wrapper on the die, so it gets a
  // whole cycle of wire.
  bist_t bist_q;

  always_ff @(posedge clk) begin
    bist_q <= bist;
  end

  // Register the access behind the BIST multiplexer
  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= bist_q.sel ? bist_q.req : req;
    end
  end

  // Load the address and write enable only for an access, and the write
  // data only for a write or a BIST access, so that their clocks can be
  // gated while the macro is idle. The enables leave out the BIST select
  // and take both sources' requests, because a load that no access follows
  // is harmless. A BIST read takes its pattern from the write data register.
  assign access = req || bist_q.req;
  assign load_data = req && write || bist_q.req;

  // Hold the write data inverted. The library's flip-flops have an inverted
  // output only, so this saves an inverter on every bit.
  always_ff @(posedge clk) begin
    if (access) begin
      write_q <= bist_q.sel ? bist_q.write : write;
      addr_q <= bist_q.sel ? bist_q.addr : addr;
    end
    if (load_data) begin
      wdata_n_q <= ~(bist_q.sel ? {WIDTH{bist_q.pattern}} : wdata);
    end
  end

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(req_q),
    .we_in(write_q),
    .addr_in(addr_q),
    .wd_in(~wdata_n_q),
    .rd_out(rd_out)
  );

  // Register the read data in the cycle after each read. The macro holds
  // rd_out from one read to the next, so rdata holds the same word.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= req_q && !write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= rd_out;
    end
  end

  // Carry each BIST read along to its data. The write data register holds
  // the pattern of a BIST read as well, so the pattern is taken from it.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= '0;
    end else begin
      check_q <= {check_q[1:0], bist_q.sel && bist_q.req && bist_q.check};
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
